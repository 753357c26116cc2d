Seed-4 survivors under the equivalence check
============================================

The draw of seed 4 catches 24 of 30 mutants over all modules on the base and on B2, against the bar of 26, and 17 of
20 in control logic. Its nine survivors (3, 10, 11, 12, 16, 19, 95, 98 and 106) had reasons worked by hand. Each was
written into a copy of the RTL as the draw's mutated netlist makes it (``scripts/mutant_edits.py``), on the base's RTL
and on B2's copy, and put to the equivalence check: at the ports of the block where it could decide, and otherwise at
the ports of the module that holds the mutant, one way with registers free, from a reset held four cycles, with
``scan_en`` at 0 and the macros compared at their pins. No test was written, because by the reasons of *Mutants that
the ports cannot show* none of the nine can be seen at the ports within the specification.

=========  ==============  ==============================================  ==============================================
mutant     checked at      base                                            B2
=========  ==============  ==============================================  ==============================================
3          block           differs, with a core reset of about one core    differs, with a core reset of about one core
                           cycle                                           cycle and ``test_mode`` raised
10         ``dtu_rx``      equal (1 s)                                     equal (1 s)
11, 98     ``dtu_lane``    no answer; 11's encoder equal to 98's           not run
12         ``tail_term``   equal, and equal at the block (6 s)             equal
16         ``dtu_lane``    no answer, stopped at 192, 467 and 610 s        no answer, stopped at 2,071 s
19, 95     ``dtu_lane``    differs at the DFB macro's clock pin only;      as the base; with the gated model, stopped at
                           with that edge gated off, stopped at 1,214 s    948 s
106        ``dtu_lane``    equal (89 s)                                    equal (65 s)
=========  ==============  ==============================================  ==============================================

``make mutant-proofs`` repeats the three proofs on both copies, with a control that must be shown to differ: the
skid count of ``dtu_rx`` never reset. A first control, ``pin_offered`` never reset, was proved equal instead, since
``arrived`` also needs ``pin_valid``, which is reset, and so it does not serve. On commit 5f92df9's tree with
these scripts ``make mutant-proofs`` gave, in 3 threads::

    mutant proof: base 10 in dtu_rx: proved equal
    mutant proof: base 12 in tail_term: proved equal
    mutant proof: base 106 in dtu_lane: proved equal
    mutant proof: b2 10 in dtu_rx: proved equal
    mutant proof: b2 12 in tail_term: proved equal
    mutant proof: b2 106 in dtu_lane: proved equal
    mutant proof: control 901 in dtu_rx: differs, as it must

The runs without an answer and the runs on mutant 3 were made once from scratch trees and are not repeated by the
target. Mutant 3 differs only with a core reset far under the specification's minimum of 4 ``ahb_hclk`` and 9
``core_clk`` cycles, which the check cannot impose. For 19 and 95 the model that gates the DFB clock by its enables
is a model for the proof, not the design.

Not settled, and listed: 3, 11, 16, 19, 95 and 98. The sign-off's count does not move, since these proofs run outside
it, so the draw of seed 4 still falls short of the bar on the base and on B2. The step from a module's proof to the
block is reasoning: the module is otherwise instantiated unchanged, and no lane register other than the mutant's is
left without a reset. The sign-off's own proof, on its reduced model, had reported a difference for 3, 11, 12, 16,
19, 95 and 98 and its frame limit for 10 and 106, which *Mutants that the ports cannot show* had described as
undecided; that text is corrected.
