# =============================================================================
# weardec_func.sdc : functional mode constraints
# =============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] weardec.sdc]
