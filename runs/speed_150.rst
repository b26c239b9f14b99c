150 MHz: measurement on the release 1.3 base, and the RTL changes
===================================================================

The 150 MHz grade (6.666 ns, setup uncertainty 0.200 ns) was first measured
on the routed release 1.3 base, before any change. The database is the one of
release 1.3 (abef10a), whose DEF is byte-identical to the release run's. It
was extracted again with ``flow/extract.tcl`` of fad116f, which restores the
LEF's layer resistances (design review case 24), and one round of
``eco/round.tcl`` of 605ffd2 ran on it at 6.666 ns in its own folder. Both
were timed by ``scripts/path_breakdown.tcl``. These runs were made by hand
with the scripts' environment variables, not by make, because the new
extraction would have rebuilt the 1.3 base from its RTL.

The failing endpoints and the 20 worst paths are in
runs/speed_150_paths_1.3.rst (before the round) and
runs/speed_150_paths_1.3_round.rst (after it).

Release 1.3 base at 6.666 ns
----------------------------

===========================  ============  ============
slow corner, func            before round  after round
===========================  ============  ============
WNS (ns)                     -0.388        -0.201
TNS (ns)                     -2.053        -1.060
failing endpoints            13            11
cells resized                              42
buffers added                              1,035
share of 43,298 cells                      2.49%
fast corner hold WNS (ns)    +0.018        +0.050
===========================  ============  ============

With the old extraction, as in release 1.3, the same round had read -0.328
before and -0.181 ns after, with 22 cells resized and hold at +0.051 ns. With
the LEF's resistances the round sees hold at +0.018 ns, so it repairs hold to
its margin with 1,035 buffers, and the round exceeds the 2% limit. That is the
hold gap of release 1.3 (case 24), and it is fixed in the flow, not in the
round.

All 13 failing endpoints are SRAM pins, in two units:

=========================  =========  ================  ==========================================
pins                       endpoints  worst slack (ns)  starts
=========================  =========  ================  ==========================================
window enables             9          -0.318            engine ``word``, ``compare_item``,
                                                        ``near_bytes``
window address             1          -0.388            engine ``distance[0]``
match table enables        3          -0.272            ``u_cost.choice_base[0]``
=========================  =========  ================  ==========================================

Each path ends at an SRAM whose clock arrives about 1.25 ns before the
launching registers' (2.48 to 2.59 ns against 1.30 to 1.32 ns), and each SRAM
pin takes 0.40 to 0.59 ns of setup, or -0.63 ns for the address. The early
SRAM clock serves the read data, which leaves the macros 5.5 ns after their
clock. So the logic in front of the SRAM pins has 6.666 - 1.25 - 0.2 - 0.5,
about 4.7 ns, and the failing paths hold 15 to 34 cells of 3.2 to 5.6 ns with
0.06 to 0.27 ns of wire. The three kinds:

- Window enables: the engine drops a read ahead of the compare in the cycle
  where its run ends (case 19), so ``B_MEN``, and through the comparator's
  ``window_store`` also ``A_MEN`` and ``A_WEN``, wait for the byte compare of
  the engine's captured word.
- Window address: the engine subtracts its distance from the issue position
  on the way to ``B_ADDR``, a 10-bit carry chain of 19 cells from
  ``distance[0]``.
- Match table enables: the emitter's read waits for the pipe's advance and
  for the prefix decision, which compares the two schemes' costs, 32 to 34
  cells from the cost unit's choice registers.

The cost recursion is not what limits the grade: the worst path into its
first entry (``u_cost.cost_first``, from ``read_pointer[1]``, 24 cells) has
+1.185 ns at 6.666 ns, and +1.186 ns after the round.

RTL changes
-----------

Each change is a case of the design review table (cases 21 to 23). The
recursion keeps one position per cycle.

- Case 21: the engine's read no longer waits for the compare. A read in the
  cycle where a run ends lands unused, which takes back case 19 for those
  reads (7,918 of 55,863 window reads on the workload).
- Case 22: each engine holds its read position in a register, loaded at its
  allocation from the two head distances' positions, which the comparator
  subtracts once for the pool, and counted with the issue position. The
  window address comes straight from the register.
- Case 23: the emitter fetches a match table as soon as a block position
  waits. Only the counted read opens the match store's capture gate.

The gain of each change was measured at placement: ``make place`` and
``make path-breakdown-placed`` (6.666 ns, slow corner, estimated wires,
ideal clocks) in four copies of the working tree at 605ffd2, one with the
release 1.3 RTL and one after each change.

=========================  ===========  ========  ========  ========
worst slack (ns)           release 1.3  case 21   case 22   case 23
=========================  ===========  ========  ========  ========
window enables             +0.547       +1.270    +1.263    +1.694
window address             +0.578       +0.978    +1.325    +1.438
match table enables        +0.430       +0.618    +0.555    +0.843
match table address        +1.312       +1.507    +1.126    +1.368
whole design               +0.294       +0.406    +0.407    +0.542
cost recursion             +1.613       +1.267    +1.458    +1.569
synthesized cells          29,801       29,792    30,351    30,352
synthesized area (um2)     1,654,028    1,654,634 1,663,520 1,664,100
=========================  ===========  ========  ========  ========

Placement has no clock tree, so these slacks hold no SRAM clock skew, and a
column moves by up to 0.2 ns with the placement alone (the match table
address after case 22, a change that does not touch it). Case 22 adds 120
registers, ten for each engine.

New base at 6.666 ns
--------------------

The new base, laid out from the new RTL and closed at 7.142 ns, has +0.344 ns
at 7.142 ns and +0.106 ns at 6.896 ns in the flow, so it meets 145 MHz
as laid out. At 6.666 ns it misses by 0.117 ns at 7 endpoints, all engine
``near`` and ``covering`` registers fed from the comparator's input skid
buffer through the allocation (runs/speed_150_paths_1.4.rst, made by
``make path-breakdown``). Every SRAM pin class now has slack: the window
enables +0.133 ns, the window address +0.709 ns, the match table enables
+0.953 ns. The cost recursion has +1.047 ns.

One round at 6.666 ns resized 32 of 42,724 cells (0.07%), added none, and
brought the slow corner to +0.204 ns in the flow. Sign-off of that layout gave
+0.222 ns of setup and +0.048 ns of hold (runs/release_1.4.rst).

What was not done
-----------------

- The measurement round on the release 1.3 base was not signed off; its
  figures are the flow's.
- The function of the new RTL is shown by the locked bench, coverage and
  mutants (the same two survivors), and each netlist of the flow is proved
  against the new RTL. No proof compares the new RTL with the release 1.3
  RTL: the SRAMs are compared at their pins, and the new RTL reads them in
  more cycles by design.
- The placement table was measured once for each RTL, with no second seed.
