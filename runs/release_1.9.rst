Release 1.9 from one clean rebuild
==================================

The rebuild of release 1.9 ran ``make signoff`` in three parts side by side,
each from a fresh clone of commit 032ea6c beside the locked files, with
``build/`` linked to a new, empty cache folder, an otherwise empty
environment and an empty ``HOME``, and every sign-off recording its
figures::

    env -i PATH=... HOME=EMPTY PYTHON_EXE=... make signoff THREADS=4 SIGNOFF_PARTS=PART SIGNOFF_FLAGS=--record

=================  =======  =======  ============  ====
parts              start    end      run time      exit
=================  =======  =======  ============  ====
base               23:49    01:13    1 h 24 min    0
eco eco150         23:49    01:42    1 h 53 min    0
compact            23:56    01:38    1 h 42 min    0
=================  =======  =======  ============  ====

All seven sign-offs gave SIGNOFF PASS (runs/signoff_1.9.rst), and every
project check of the three parts passed: 32 in the base part, 21 in the ECO
part and 17 in the compact part, each with its log in
``build/signoff/logs/`` of its part. The base's GDS came out the same bytes in
all three parts, and both ECO revisions have the same GDS (``make
eco-same``):

=========================  ========
GDS                        sha256
=========================  ========
base                       0f329bfd
145 MHz and 150 MHz        20632300
compact derivative         a501b904
compact 145 MHz            a45b2fca
``sldc_slot``              72d56685
``sldc_slot_eco``          8d0443eb
=========================  ========

The ECO rounds repair at 6.666 ns (base) and 6.896 ns (compact derivative):

=========================  =========  =================================
round                      resized    setup at the revision's period
=========================  =========  =================================
base, 145 and 150 MHz      76         +0.143 -> +0.407 ns at 6.896 ns
compact, 145 MHz           56         -0.002 -> +0.138 ns at 6.896 ns
=========================  =========  =================================

Figures are the flow's, at the slow corner; sign-off's are in
runs/signoff_1.9.rst.

Power of every mode at the typical corner, from ``make power-modes`` and its
revisions:

===============  ========  ==============  ==========
layout           idle      pass-through    scan shift
===============  ========  ==============  ==========
base             0.89 mW   10.95 mW        49.47 mW
145 MHz          0.91 mW   10.98 mW        49.47 mW
150 MHz          0.94 mW   11.01 mW        49.47 mW
compact          0.91 mW   10.76 mW        49.38 mW
compact 145 MHz  0.94 mW   10.79 mW        49.38 mW
===============  ========  ==============  ==========

Spares: 440 logic spares in 44 clusters in the base (0.75% of 58,522 cells,
farthest cell 234.9 um from its cluster), and 480 in 48 in the compact
derivative (0.82%, 232.8 um). Flat timing of both slots passed with no
miss; the skew of the slot's registers against the encoder's reference
register was -96 to +114 ps (``sldc_slot``) and -74 to +60 ps
(``sldc_slot_eco``).

``make ci`` passed from a shallow clone of 9c0b6b7 (the release commit with
documents and run records after it) with an otherwise empty environment and
an empty HOME, THREADS=3, in 18 min 3 s, beside the three parts.

Not run in release 1.9: the kit's full DRC deck with its extra rules, and
the rebuild of earlier releases.
