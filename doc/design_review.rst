==================================
Pokhara-BEX: Design Review Record
==================================

1. Scope
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below is a failing case that was shown on the plan,
with its fix and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the testbench. The status column gives the result on
the current design and names the run record where a run decided it.

2. First review
===============

The findings of the first review are listed below. DR-1 to DR-11 are serious and
DR-12 to DR-16 minor.

.. table:: First review

   =====  ========  ========================================  ==========================================  ==============================  ==========
   Item   Severity  Failing case                              Fix                                         Covered by                      Status
   =====  ========  ========================================  ==========================================  ==============================  ==========
   DR-1   Serious   A DL-MAP of 52 slots fills all four       FCH and DL-MAP gathered pair by pair as     Bench ``test=long_maps``        Open
                    columns, and one of 76 slots needs        pairs fill; a column is freed once every
                    symbol 6 while columns 0 to 3 wait for    slot in it is gathered; only the pair of
                    it, so the ring deadlocks                 the last map slot waits
   DR-2   Serious   A map with a bad HCS or CRC-32, too       Abort path for every cause, including a     Bench ``test=aborts``           Open
                    many IEs, an IE past the message, or no   map that does not return within 25,344
                    reply holds its columns until reset       cycles; the next frame is extracted
   DR-3   Serious   Two lanes on two symbols cannot give      Beat order within a slot is the lanes'      Every bench run checks the      Open
                    the standard's order within a PUSC slot   order, stated in the specification         model's order
                    without a slot-sized buffer               (section 7.1) and the integration notes
   DR-4   Serious   The first pair of a frame carries FCH,    ``drain_cycles`` is measured over pairs     Bench ``test=workload``,        Open
                    DL-MAP and data in three passes and       that hold data bursts only                  goal ``bench_drain_cycles``
                    cannot drain in 720 cycles
   DR-5   Serious   Walking one rectangle at a time needs     Slot rows walked in time order, every       Bench ``test=bursts``           Open
                    symbol 7 while symbols 3 and 4 still      rectangle of a row by subchannel offset,
                    hold another burst, so the ring           owner table built during the previous
                    deadlocks                                 row
   DR-6   Serious   AMC 2x3 needs three columns at once       The drain takes as many columns as the     Bench ``test=zones``            Open
                                                              row has symbols; lanes share the third
                                                              AMC column in disjoint steps; FUSC runs
                                                              at one subcarrier a cycle
   DR-7   Serious   A QPSK beat takes three gather cycles,    Latency counted from the last gather        RTL assertion in the packer,    Open
                    so its first address reaches              address of a beat; every slot fills         active in every bench run
                    ``llr_data`` after 9 cycles               whole beats
   DR-8   Serious   A profile read live from the AXI domain   Modulation copied into the burst table;     Bench ``test=resets``           Open
                    changes constellation in mid-slot, and    any AXI reset aborts the frame; core
                    an AXI reset clears it mid-burst          status reads zero in core reset; each
                                                              domain sees the other's reset
   DR-9   Serious   FCH position and the first zone's         AXI registers for segment and IDcell,      Bench ``test=segments``         Open
                    DL_PermBase depend on segment and         copied at frame start
                    IDcell
   DR-10  Serious   Metal1 and Metal5 are both horizontal,    Rails joined to vertical TopMetal1 straps;  Sign-off grid and IR checks     Open
                    so Metal5 straps leave channel rails      Metal5 straps only over the macros          on the routed layout
                    floating
   DR-11  Serious   An outline sized from the pre-scan        Outline from synthesized area plus the      Utilization script on the       Open
                    netlist routes at 56%, not 53%            scan swap and clock, hold and tie cells     routed database
   DR-12  Minor     SRAM data inputs need 1.05 ns of hold     About two delay cells a data input,         Hold-buffer area script         Open
                    at the slow corner, not 0.85 ns           about 4% of cell area
   DR-13  Minor     A fixed 0.3 ns SRAM clock lead uses       SRAM clock offset chosen from placed        Insertion-delay and skew        Open
                    half the skew budget                      timing and counted in the skew budget      script
   DR-14  Minor     AXI-to-core crossings keep only 0.05 ns   Tree latency gap bounded at each corner;    Hold slack at both corners in   Open
                    of hold at the fast corner before tree    missing endpoints padded                    sign-off
                    mismatch
   DR-15  Minor     Read-data nets of 860 to 1,250 um pass    Placement room at the channels' east        Revision B estimate from the    Open
                    1.5 ns and fail 1.0 ns transition         ends; edit count estimated from the first   first routed database
                                                              routed database
   DR-16  Minor     Clock to ``A_DOUT`` is 6.48 ns, not       Figure corrected; capture register beside   Placed and routed timing of     Open
                    6.42 ns                                   the macro                                   the capture registers
   =====  ========  ========================================  ==========================================  ==============================  ==========

3. Second review
================

The second review worked five cases through the plan. Each held for the plan and
was fixed in the specification.

.. table:: Second review

   =====  ==================================================  ==========================================  ==========================  ==========
   Case   Failing case                                        Fix                                         Covered by                  Status
   =====  ==================================================  ==========================================  ==========================  ==========
   R2-1   No FCH reply: the map deadline never starts,        Cause TIMEOUT also when no FCH returns      Bench ``test=aborts``       Open
          columns 0 and 1 stay held and the ring stops        within 25,344 cycles of symbol 2 being
                                                              full
   R2-2   An AXI reset outside a parse clears IDcell in       Segment and IDcell copied at frame start;   Bench ``test=resets``       Open
          mid-burst, and one between the FCH and DL-MAP       every AXI reset aborts the frame; no
          replies leaves a cleared profile table              frame starts until enable is set again
   R2-3   A frame that ends early leaves a half-filled row    Cause CUT: a frame start while the frame    Bench ``test=aborts``       Open
          and the new frame's FCH is never gathered           waits for a symbol aborts it
   R2-4   The equalizer port does not say when a symbol is    ``eq_symbol_last`` added; a column is full  Every bench run             Open
          complete                                            when that beat is taken; every used bin
                                                              must be sent
   R2-5   LLR order within a slot is defined only for         Gather schedule for PUSC, FUSC and AMC and  Every bench run             Open
          two-layer PUSC, and the FCH's layer count is open   the layer rule stated (specification
                                                              sections 2.4, 4.4 and 7.1)
   =====  ==================================================  ==========================================  ==========================  ==========
