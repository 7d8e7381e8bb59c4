====================================
Run 20261220-synth: first synthesis
====================================

The first synthesis of the complete RTL at ``LANES = 2`` was run at commit
a1767f0 with the project's synthesis script at the slow corner, registers kept
by name and polarity.

.. table:: Synthesis figures

   ==================================  ==================
   Figure                              Value
   ==================================  ==================
   Cells                               33,191
   Cells without buffers               31,641
   Registers                           5,218
   Standard-cell area                  517,190 um2
   Macro area (nine macros)            1,251,308 um2
   Slack, synthesis estimate           +0.11 ns
   Slack, ideal clocks, no repair      -1.354 ns
   ==================================  ==================

The count is within 7% of the 31,000 cells of the plan, so ``LANES`` stays at 2.
The soft demapper is the largest unit at about 6,900 cells a lane, twice its
plan, because of its four 12 by 17 multipliers. The slot sequencer is about
7,700 cells against 2,500 planned, most of it the two owner tables of 576 flops
each. The column writer and column memory are well under plan.

The outline was recomputed from these figures (implementation notes, section
2.2). Keeping registers by name costs 391 cells (1.2%) against letting synthesis
merge them.

Two reads of the profile table could pass its thirteenth entry, so the
equivalence job had to take an RTL unknown as whatever value suited the proof.
The table was padded to sixteen entries in a later commit, which removed both
warnings, and the proof now holds for every value of an unknown.
