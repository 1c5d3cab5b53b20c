# =============================================================================
# weardec_mbist.sdc : at-speed memory BIST mode constraints
# =============================================================================

set ::sdc_mode mbist
source [file join [file dirname [info script]] weardec.sdc]
