Release 1.10 from one clean rebuild
===================================

The rebuild of release 1.10 ran ``make signoff`` in three parts side by
side, each from a fresh clone of commit 8acfa8a beside the locked files, with
``build/`` linked to a new, empty cache folder, an otherwise empty
environment and an empty ``HOME``, and every sign-off recording its
figures::

    env -i PATH=... HOME=EMPTY PYTHON_EXE=... make signoff THREADS=4 SIGNOFF_PARTS=PART SIGNOFF_FLAGS=--record

=================  =======  =======  ============  ====
parts              start    end      run time      exit
=================  =======  =======  ============  ====
base               05:56    07:41    1 h 45 min    0
eco eco150         05:56    08:11    2 h 15 min    0
compact            05:56    07:57    2 h 1 min     0
=================  =======  =======  ============  ====

All seven sign-offs gave SIGNOFF PASS (runs/signoff_1.10.rst), and every
project check of the three parts passed: 32 in the base part, 21 in the ECO
part and 17 in the compact part, each with its log
in ``build/signoff/logs/`` of its part. The base's GDS came out the same
bytes in all three parts, and both ECO revisions have the same GDS (``make
eco-same``):

=========================  ========
GDS                        sha256
=========================  ========
base                       10a3e9bf
145 MHz and 150 MHz        fa051b31
compact derivative         860cf243
compact 145 MHz            c518d50d
``sldc_slot``              b302c471
``sldc_slot_eco``          4a567395
=========================  ========

The base's synthesized netlist is byte for byte that of commit 37c6c5c, on
which the development layout of runs/ones_after_block.rst was judged, and
the layout came out the same: placed +0.422 ns at 6.896 ns, routed -0.035 ns.
A first release run from commit ea96ed1 was stopped when CI found the three
faults that runs/ones_after_block.rst lists; its finished sign-offs gave the
same figures as this run.

The ECO rounds repair at 6.666 ns (base) and 6.896 ns (compact derivative):

=========================  =========  =================================
round                      resized    setup at the revision's period
=========================  =========  =================================
base, 145 and 150 MHz      90         -0.035 -> +0.390 ns at 6.896 ns
compact, 145 MHz           5          +0.142 -> +0.227 ns at 6.896 ns
=========================  =========  =================================

Figures are the flow's, at the slow corner; sign-off's are in
runs/signoff_1.10.rst.

Power of every mode at the typical corner, from ``make power-modes`` and its
revisions:

===============  ========  ==============  ==========
layout           idle      pass-through    scan shift
===============  ========  ==============  ==========
base             0.88 mW   11.26 mW        50.11 mW
145 MHz          0.91 mW   11.29 mW        50.12 mW
150 MHz          0.93 mW   11.32 mW        50.12 mW
compact          0.84 mW   11.16 mW        49.47 mW
compact 145 MHz  0.87 mW   11.19 mW        49.47 mW
===============  ========  ==============  ==========

Spares: 470 logic spares in 47 clusters in the base (0.77% of 60,741 cells,
farthest cell 242.9 um from its cluster), and 460 in 46 in the compact
derivative (0.76%, 235.4 um). Flat timing of both
slots passed with no miss; the skew of the slot's registers against the
encoder's reference register was -109 to +19 ps (``sldc_slot``) and -82 to
+113 ps (``sldc_slot_eco``).

``make ci`` passed from a shallow clone of 8acfa8a with an otherwise empty
environment and an empty HOME, THREADS=3, in 25 min 28 s, beside the three
parts.

Not run in release 1.10: the kit's full DRC deck with its extra rules, and
the rebuild of earlier releases.
