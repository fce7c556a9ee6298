First synthesis
===============

The first synthesis of each level was run at the slow corner with RVT, LVT and SLVT cells, registers
kept as written and the scan flops still plain. The top was synthesized with both partitions as black
boxes. The synthesis script printed these summaries::

    synth: 28409 standard cells, 16 macros or blocks, SLVT 18.8 %     (ppht_accum, LANES = 16)
    synth: 15705 standard cells, 16 macros or blocks, SLVT 22.7 %     (ppht_accum, LANES = 8)
    synth: 8467 standard cells, 12 macros or blocks, SLVT 6.4 %       (ppht_walker)
    synth: 8880 standard cells, 7 macros or blocks, SLVT 5.8 %        (keady_ppht, own cells)

=====================  =========  ==========  ========  =====
Level                  Plan       Synthesis   Flops     SLVT
=====================  =========  ==========  ========  =====
ppht_accum, 16 lanes   62,000     28,409      4,620     18.8
ppht_accum, 8 lanes               15,705      2,412     22.7
ppht_walker            20,000     8,467       2,166     6.4
keady_ppht, own cells  22,000     8,880       2,072     5.8
=====================  =========  ==========  ========  =====

Both accumulator sizes fall well short of the plan's 62,000 cells, and 16 lanes is the nearer one, so
``LANES`` stays at its default of 16. The 8-lane figure comes from a scratch copy of
``rtl/accum/ppht_accum.v`` under ``build/ppht_accum_lanes8/`` with only the default changed. Counted
at 16 lanes, the design has 4 x 28,409 + 8,467 + 8,880 = 130,983 standard cells, against the planned
290,000, so every level stays well inside what sign-off can take on one level.

The SLVT share stays far below the limit of 35 % at synthesis. Timing repair in placement raises it
(see :doc:`first_placement`), and it is measured again on every placed database.

Later RTL changes moved the counts a little. The clean build gave 27,895 cells for the accumulator
(15,229 at 8 lanes), 8,505 for the walker and 9,019 for the top's own logic.

Not checked here: the equivalence of the netlists to the RTL, which the CI flow proves on the last
netlist.
