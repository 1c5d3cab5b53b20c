# Applied to activity/activity.tcl: SV0 never enabled in the window
/u_sv0\.u_ram\.A_\(MEN\|CLK\))"/s/{.*}/{0 0}/
