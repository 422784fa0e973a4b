# ============================================================================
# evansite_cfr_1200.scan_shift.sdc : scan shift mode of the 1.2 GHz grade
# ============================================================================

# Scan shift runs at 100 MHz in both grades, so the grade's shift mode is
# the base part's.
source [file join [file dirname [info script]] evansite_cfr.scan_shift.sdc]
