# =============================================================================
# weardec_scan_shift.sdc : scan shift mode constraints
# =============================================================================

set ::sdc_mode scan_shift
source [file join [file dirname [info script]] weardec.sdc]
