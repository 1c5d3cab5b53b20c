# =============================================================================
# weardec_flow.sdc : layout constraints, functional with scan enable free
# =============================================================================

set ::sdc_mode func
set ::sdc_scan_en_free 1
source [file join [file dirname [info script]] weardec.sdc]
