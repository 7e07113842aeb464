// Cycle log of the block's outputs, bound into gme for the comparison of two RTL versions.
module gme_trace (
  input logic        clk,
  input logic        s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic [15:0] scan_out
);

  longint cycle = 0;

  // Sampled at the rising edge, before the registers behind the ports take their next values.
  always @(posedge clk) begin
    $display("TRACE %0d %b %b %b %h %h", cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast,
             m_axis_tdata, scan_out);
    cycle++;
  end

endmodule

bind gme gme_trace u_trace (
  .clk           (clk),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tlast  (m_axis_tlast),
  .scan_out      (scan_out)
);
