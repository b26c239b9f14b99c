# Equivalence checker's log lines that the spare drill reads

# Each output at which the two designs differ has a line of its own.
EQUIV_DIFFERENCE := Found difference for PO:

# $(call equiv_differences,folder): the outputs at which the job found a difference, one a line
equiv_differences = grep -h "$(EQUIV_DIFFERENCE)" $(1)/run.log | sed 's/.*$(EQUIV_DIFFERENCE) *\([^ ]*\).*/\1/' | sort -u
