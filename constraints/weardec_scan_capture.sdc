# =============================================================================
# weardec_scan_capture.sdc : scan capture mode constraints
# =============================================================================

set ::sdc_mode scan_capture
source [file join [file dirname [info script]] weardec.sdc]
