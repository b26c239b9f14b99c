The kit's full DRC deck on both revisions
=========================================

What was run
------------

Sign-off's ``drc`` check with the kit's extra rules (configuration
``signoff/sldc_enc_drc.toml``, ``decks.extra_rules = true``), once on the GDS
of each revision. The GDS, DEF and synthesized netlist were first copied to a
folder of their own outside the repository, so that later builds could not
change them under the run. In the commands, ``CACHE`` stands for that folder,
and they are given from the root of the repository::

    signoff run signoff/sldc_enc_drc.toml --only drc -j 2 -D build=CACHE/base --out CACHE/out_base
    signoff run signoff/sldc_enc_drc.toml --only drc -j 2 -D build=CACHE/eco -D layout=eco/sldc_enc_eco --out CACHE/out_eco

Both ran side by side from 05:52 UTC, at commit 6be725d, and took 175 min
each (the maximal rule set alone 10,195 s, on one core); the machine also ran
the whole sign-offs, CI and the release run in that time. The layouts
(sha256)::

    797296e6c0bd283de6668c6f7f99b513dfa9cdb488f6e834e4f6987089508bc7  base: final/sldc_enc.gds
    806f98c5462b8fd73b5b0517b4f9a08cf97dea646a2d206af10b7ce0ec8bbc79  base: final/sldc_enc.def
    3487bab528d25cc563a126233d46f7f13e7895221bc81b0e4074de00d454cc77  ECO: eco/sldc_enc_eco.gds
    f6d65d5ddbae448a8c2de042eef3a0559941bcaf35e112815de6ff7e282e9dcf  ECO: eco/sldc_enc_eco.def

These are the bytes that the recorded sign-offs read and that the release
run rebuilt and handed off (runs/release_1.0.rst).

Result
------

::

    base:  PASS  drc          3 of 3 items passed, 10503 s
    ECO:   PASS  drc          3 of 3 items passed, 10508 s

Items of each run (from its ``report.json``)::

    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules

The main deck of the whole sign-offs ran 590 rules; the extra rules bring
that to 862. The maximal rule set's own log ends, for both revisions::

    Number of DRC errors for maximum rule set: 0

and its marker database (``drc/extra.lyrdb``) holds no item. No marker was
found, so none needed a fix, and nothing is waived.

Not checked
-----------

* Density: the run printed ``density was not checked``. The block has no
  metal fill; fill and its density are left to the chip's GDS.
* The SRAM macros are the kit's black boxes, not checked inside.

Release 1.1
-----------

The deck ran again on the GDS of both revisions of release 1.1 (the record
pad layout and the ECO round on it), copied with their DEF and the synthesis
of the RTL to a new folder of copies (``CACHE`` below) as soon as they were
final (commit 404bac5), two threads each, side by side::

    signoff run signoff/sldc_enc_drc.toml --only drc -j 2 -D build=CACHE/base --out CACHE/out_base
    signoff run signoff/sldc_enc_drc.toml --only drc -j 2 -D build=CACHE/eco -D layout=eco/sldc_enc_eco --out CACHE/out_eco

The GDS read (sha256) were ``cbf9857c…475e`` (base) and ``1618d357…9660``
(ECO), the same bytes that the release 1.1 run rebuilt (runs/release_1.1.rst)::

    base:  PASS  drc          3 of 3 items passed, 12224 s
    ECO:   PASS  drc          3 of 3 items passed, 12229 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, and its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0``, with no item in ``drc/extra.lyrdb``. The runs took 20
minutes longer than those of release 1.0 because the machine also ran the
two whole sign-offs and both release rebuilds beside them. As before, density
was not checked (the block has no fill) and the SRAM macros are black boxes.

Release 1.2
-----------

The deck ran on the GDS of both revisions of release 1.2, copied with their
DEF and the synthesized netlist to a new folder of copies as soon as they
were final (layout of commit 4fa6218), two threads each, side by side, with
the commands above. The ECO round touched no cell, so both GDS are the same
bytes (sha256 ``bc97ce97…6107``, DEF ``a21fb480…3c8e``), which the release
1.2 run rebuilt (runs/release_1.2.rst); both runs were kept all the same::

    base:  PASS  drc          3 of 3 items passed, 5708 s
    ECO:   PASS  drc          3 of 3 items passed, 5770 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, and its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0`` (5,547 s and 5,591 s for that set), with no item in
any of the run's marker databases. The runs took half the time of release
1.1's on a lighter machine load. Density was not checked (the block has no
fill) and the SRAM macros are black boxes.

Release 1.3
-----------

The deck ran on the GDS of both revisions of release 1.3, copied with their
DEF and the synthesized netlist to a new folder of copies as soon as they
were final (layout of a01ab9a, ECO round on it), two threads each, side by
side, with the commands above. The ECO round resized 22 cells, so the two
GDS differ (base sha256 ``23d71b6a…c992``, ECO ``53cf24bc…f246df``); the
release 1.3 run rebuilt both byte for byte (runs/release_1.3.rst)::

    base:  PASS  drc          3 of 3 items passed, 5185 s
    ECO:   PASS  drc          3 of 3 items passed, 5217 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, and its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0``. The spare cells and their tie cells are in both GDS.
Density was not checked (the block has no fill) and the SRAM macros are
black boxes. The drill's GDS was not run through the extra rules.

Release 1.4
-----------

The deck ran on the GDS of all three revisions of release 1.4, copied with
their DEF and the synthesized netlist to a new folder of copies (layout of
the working tree after b5c97e6, whose files the release commit 79cdc46
holds), two threads each, three side by side from 01:25 UTC, with the
commands above and ``-D layout=eco150/sldc_enc_eco150`` for the 150 MHz
revision. The 145 MHz and 150 MHz revisions have the same GDS, and the
release 1.4 run rebuilt all three byte for byte (runs/release_1.4.rst)::

    756485ac…c2f49513  base: final/sldc_enc.gds
    2a350148…0b816c    145 MHz: eco/sldc_enc_eco.gds, and 150 MHz: eco150/sldc_enc_eco150.gds

    base:     PASS  drc          3 of 3 items passed, 5074 s
    145 MHz:  PASS  drc          3 of 3 items passed, 5131 s
    150 MHz:  PASS  drc          3 of 3 items passed, 5072 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0``, and its four marker databases hold no item. Density
was not checked (the block has no fill) and the SRAM macros are black boxes.
The drill's GDS was not run through the extra rules.

Release 1.5
-----------

The deck ran on the GDS of all three revisions of release 1.5 (layout 15e),
read in place from the working tree's build of commit 9b42c25, whose layout
stages and files the release commit aa0f372 holds; no make ran on that
build's layouts while the deck read them. Two threads each, three side by
side from 17:44 UTC, beside the release run, with the commands above and
``-D layout=eco150/sldc_enc_eco150`` for the 150 MHz revision. The release
run rebuilt all three GDS byte for byte (runs/release_1.5.rst)::

    7c2be8b0…0c8308ac  base: final/sldc_enc.gds
    545b7d4d…744f6685  145 MHz: eco/sldc_enc_eco.gds, and 150 MHz: eco150/sldc_enc_eco150.gds

    base:     PASS  drc          3 of 3 items passed, 11793 s
    145 MHz:  PASS  drc          3 of 3 items passed, 11869 s
    150 MHz:  PASS  drc          3 of 3 items passed, 11846 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0``, and its four marker databases hold no item. The
maximal rule set took 11,555 s on one core in the base, twice release 1.4's
time on the same kind of layout, on a machine that also ran the release run.
Density was not checked (the block has no fill) and the SRAM macros are
black boxes. The drill's GDS was not run through the extra rules.

Release 1.6
-----------

The deck ran on the four distinct GDS of release 1.6: the base, the one
layout of its 145 MHz and 150 MHz revisions, the compact derivative and its
145 MHz revision. Each was read in place from the build of the ``--record``
sign-offs (runs/signoff_1.6.rst), two threads each, four side by side
beside those sign-offs and the release run, with ``make drc-full``, ``make
drc-full-eco``, ``make compact-drc-full`` and ``make compact-drc-full-eco``.
The release run rebuilt the base GDS byte for byte (runs/release_1.6.rst)::

    4b28026f…  base: final/sldc_enc.gds
    311e49ae…  145 MHz and 150 MHz: eco/sldc_enc_eco.gds
    3a1d8ec5…  compact derivative: compact/final/sldc_enc.gds
    c6ab01ad…  compact 145 MHz: compact/eco/sldc_enc_eco.gds

    base:          PASS  drc          3 of 3 items passed, 13429 s
    compact:       PASS  drc          3 of 3 items passed, 10710 s
    compact eco:   PASS  drc          3 of 3 items passed, 9629 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, its extra rules' log ends with ``Number of DRC errors for
maximum rule set: 0``, and its four marker databases hold no item. The run
on the base's ECO layout (the 145 MHz and 150 MHz revisions) had not ended
when this record was written; it is not counted as passed here. Density was not checked (the block has no fill)
and the SRAM macros are black boxes.

Release 1.7
-----------

The run on the layout of the base's two ECO revisions, which had not ended
in release 1.6, ran to its end on the same GDS (``311e49ae…``, byte for byte
the record's, rebuilt in this session) with ``make drc-full-eco``, two
threads, beside this release's runs::

    145 MHz and 150 MHz:  PASS  drc          3 of 3 items passed, 11434 s

The kit's deck, extra rules included, then ran on the GDS of both slots with
``make drc-full-slot`` and ``make drc-full-slot-eco``, two threads each::

    sldc_slot:      PASS  drc          3 of 3 items passed, 1201 s
    sldc_slot_eco:  PASS  drc          3 of 3 items passed, 1226 s

Each ran 862 rules, found 0 shapes missing and 0 cells differing between GDS
and database, and its marker databases hold no item. In the slots' runs the
block is a black box (``note: black boxes, not checked inside: sldc_enc
(passed in build/signoff/sldc_enc/report.json)``): the slot's deck checks
the ring and the spacing and shorts to the block's abstract, and the block's
own runs check inside it, so the deck on ``sldc_slot_eco`` does not stand for
the run on the ECO layout above. Density was not checked.
