# Settings of the timing ECO revisions

# Core period of each revision (ECO_NAME picks one, eco by default), and the
# period that its round repairs at. The base meets 145 MHz as it stands, so
# a round at 6.896 ns would change nothing; the 145 MHz revision is the
# layout of the 150 MHz round instead, signed off at its own period.
set eco_periods(eco) 6.896
set eco_periods(eco150) 6.666
# A layout's settings may give the 145 MHz round a period of its own.
set eco_round_periods(eco) [expr {[info exists eco145_round_period] ? $eco145_round_period : 6.666}]
set eco_round_periods(eco150) 6.666
set eco_revision [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set eco_period $eco_periods($eco_revision)
set eco_round_period $eco_round_periods($eco_revision)

# Repair aims
# Setup repair aims at 0.2 ns of slack on the layout tool's extraction, so
# that the new routes of the touched nets and the sign-off's own extraction
# have room to differ. Hold is repaired only where an end misses the flow's
# margin: run on a layout that meets it, the repair padded the ends that meet
# it narrowly with 343 buffers (run eco_hold_padding).
set eco_setup_margin 0.2
set eco_hold_margin 0.05

# Setup repair may only size cells. Given buffers as well, it went on past
# sizing after the last hundredths of its aim, with over a thousand buffers,
# and the buffers it took back left untouched cells moved.
set eco_setup_moves {size}

# Share of the placed cells that one round may touch (resized or added)
set eco_touched_share 0.02
