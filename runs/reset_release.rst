Reset bound and core reset tree
===============================

Two findings on the timing reports of release 1.5 (design review cases 29
and 30), fixed in the constraints and the flow of release 1.6.

Cause
-----

The reset ports had a max-delay bound of 3.0 ns with
``-ignore_clock_latency``, meant for their wire, but their input delay was
set at the registers' mean clock arrival. The reference pin's arrival is
part of the input's arrival, which ``-ignore_clock_latency`` does not take
out, so in the release 1.5 base (its ``--record`` sign-off, func, slow) the
one-cell path carried the whole tree::

      2.4859 ^ u_framer.u_skid.out_data[33]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
      2.4859 ^ input external delay
      2.5020 ^ rst_core_n (in)
      2.6160 ^ input148/X (sg13g2_buf_8)
      2.6169 ^ u_core_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
      3.0000   max_delay
      2.7927   data required time              slack +0.176

The synchronized core reset went to its 889 registers through chains that
design repair built, up to 37 cells deep; the worst recovery slack was
+0.278 ns (``u_output_fifo.marker_count[1]``).

Fix
---

The reset ports' input delay now counts from the clock's source edge, so the
bound times the port buffer and the wire alone. The core reset's tree is
planned right after global placement and kept from later repairs
(doc/floorplan.rst, Reset tree). ``make timing`` writes the reset ports'
paths and the worst release path of each mode and corner to
``final/reports/reset_MODE_CORNER_PERIOD.rpt``. From the release 1.6 base
(func, slow, 7.142 ns)::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_core_reset.u_sync.stage2_q$_DFF_PN0_
       0.000    0.006 ^ input external delay
       0.000    0.006 ^ rst_core_n (in)
       0.176    0.182 ^ input148/X (sg13g2_buf_1)
       0.001    0.183 ^ u_core_reset.u_sync.stage2_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
       3.000    3.000   max_delay
       2.762            data required time       slack +2.579

Figures
-------

Sign-off's own timing (func, slow, 7.142 ns) of the ``--record`` sign-offs
of the two bases:

============================================  ===========  ===========
figure                                        release 1.5  release 1.6
============================================  ===========  ===========
bound from ``rst_core_n``                     +0.176 ns    +2.582 ns
cells from the synchronizer to a reset pin    up to 37     5
worst recovery slack of the core reset        +0.278 ns    +4.392 ns
least setup slack of the base                 +0.176 ns    +0.241 ns
============================================  ===========  ===========

The least setup slack of the release 1.6 base is a path inside the input
framer (``u_framer.queue_read[2]`` to ``u_framer.look[1][10]``). The
``clk_buf`` reset drives two registers through repeaters along its wire and
was left as it was; its worst recovery slack is +1.975 ns.

Together with the tree, the leaves keep one load free, since the spare
drill joins a flip-flop to the reset of a register nearby; with full leaves
of 8 that join gave a net of 9 loads and the drill failed.
