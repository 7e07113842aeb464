Equivalence tries on two surviving mutants
==========================================

Four mutants survive the bench within the bars (run 008_release). An attempt was made to
settle two of them with the equivalence checker, on 2026-12-25 against the RTL of a23c521:

* mutant 19, ``u_lb.read_qq`` stuck at 1 as the condition of ``rdata <= rd_out``, applied to
  ``u_lb`` only through a renamed copy of the 256x128 wrapper;
* mutant 28, ``slot == 4'd5`` inverted in ``proc & (slot == 4'd5)``, the detector's lookup.

Each mutated RTL was synthesized with ``make synth`` (own ``SYNTH_DIR``, ``RTL_FILES`` pointing at
the copy), and ``tools/eqcheck_run.py`` then compared that netlist with the unchanged RTL, with the
same options as ``make eqcheck`` and a budget of 1,800 s. Both ended without an answer (exit 2),
so neither mutant is proved equivalent and neither is shown to differ::

    mutant 19: 1652 registers have no partner; no run was found that reaches a case in which the designs part
    mutant 28: 1828 registers have no partner; runs made paired registers differ, but no port showed it

The survivors stay listed in the README with an argument, which is not a proof. Mutants 95 (warp
row_last reload) and 108 (hgroup buffer gate ignoring the stall) were not tried.
