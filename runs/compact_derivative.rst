Compact derivative: outline, floorplan and closure
==================================================

The compact derivative (``sldc_enc_c``) is the block of the base in a 1.2:1
outline filled to 60%. Its plan is in doc/floorplan.rst (Compact
derivative); this record keeps the steps and layouts that led to it. All
layouts are of the RTL of ``rtl/`` at release 1.6 (30,520 cells after
synthesis), placed and routed with THREADS=6 or 4.

Outline
-------

The placed base of release 1.6 has 0.994 mm2 of standard cells and 0.919 mm2
of macros. At 60% these need a core of 3.19 mm2, which at 1.2:1 and the
base's inset of 12 gives a die of about 1,985 wide, so the first placement
took the next step of 4.8, 1987.2. ``make compact-die-size`` on that
placement::

    size_die: cells 0.994 mm2, macros 0.919 mm2
    size_die: die width 1987.2 um now, utilization 59.9%
    size_die: die 1987.2 x 1656.0 um, core 1963.20 x 1625.40 um, utilization 59.9% against 60%
    size_die: set die_width 1987.2

One step narrower (1982.4) is over 60%, and the width did not move, so no
second placement was needed. The outline goal of the derivative's limits is
3,290,000 to 3,291,600 um2 around the 3,290,803 um2 of this die.

Layouts tried
-------------

Each idea was judged on the placed layout (slow corner, ideal clocks) and
after global routing before detailed routing.

=================================  ==============  ===============  ===============  ======
layout                             placed          global route     routed           hold
                                   7.142 / 6.896   7.142            7.142 / 6.896    fast
=================================  ==============  ===============  ===============  ======
c16: three rows, first strap       +0.568 /        +0.411           +0.346 /         +0.048
offset of the base (33.36)         +0.330                           +0.108
c16r: comparator's named cells     +0.154 /        not routed       not routed
kept to the window field           -0.084
c16b: straps 10.6 off the copies'  +0.548 /        +0.695           +0.362 /         +0.060
side edges (offset 36.4)           +0.310                           +0.124
release: c16b with reset tree      +0.567 /        +0.396           +0.325 /         +0.061
leaves of 7 (design review 30)     +0.329                           +0.087
=================================  ==============  ===============  ===============  ======

c16 placed the comparator's engines along both channels, as planned, and its
order buffer (1,950 registers) and output stage under the east match table,
next to the match tables and the cost unit that they write. Its worst
``clk_core`` path was the base's: ``u_emitter.decided`` to
``u_comparator.grant_slot[1]`` through 46 cells, a path of logic, not of
wire, whose capture clock came 0.14 ns early. Global routing ended with 1
track over on 1 gcell edge and detailed routing was clean.

c16r tried to hold the comparator to the window field by an inclusive
region over the field and the channels. The placer kept all other cells
out of the region, as it does for a fence, and the comparator's unnamed
logic (most of its gates lose their unit's name when the netlist is
flattened) was pushed out with them, into a band along the match tables.
Placed timing fell by 0.4 ns, and the idea was dropped.

c16b moved the power straps so that no via stack stands in the mouths of
the middle gap, as the base's offset does for its own columns. It gained
0.28 ns at global route and 0.016 ns after routing, and hold rose above the
flow's margin of 0.05 ns. The release layout is c16b with the reset tree of
release 1.6, whose leaves keep one load free.

Global routing of the release layout started from 12,246 tracks of overflow
on its first routes (the base: 6,563), which rip-up and reroute brought to 1
track on 1 gcell edge before the repair on global routes; detailed routing
ended with no violation. The first channel of 160 and the second of 121
were kept from the first plan, since no run showed congestion in either.

145 MHz revision
----------------

The derivative meets 6.896 ns as laid out (+0.087 ns in the flow), so, as in
the base, its 145 MHz revision is the layout of one round at 6.666 ns
(``make compact-eco``), signed off at 6.896 ns. The round resized 71 of
44,772 cells (0.16%, limit 2%), moved 10 of them and added none, and left
+0.416 ns at 6.896 ns in the flow; hold stayed at +0.061 ns.
