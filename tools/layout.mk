# LAYOUT AFTER PLACEMENT
# laypnr builds a latency set on a clock pin as real skew only when the tree
# builder is given -latency_as_skew; the SRAM clock offset relies on it.
PNR_CTS_OPTIONS = -latency_as_skew
PNR_LATE_TCL = $(CURDIR)/tools/pnr_late.tcl
PNR_LATE_VARS = PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" BLFF_PNR_TCL=$(PNR_LATE_TCL)

# ROUTE SUMMARY
# The lines of the global route log that give the overflow and the tightest
# area.
PNR_ROUTE_SUMMARY = grep -E 'GRT-9010|GRT-9011'
# The message that a global route ending with overflow prints; a route that
# ends without overflow prints none.
PNR_OVERFLOW_MESSAGE = GRT-9010
