# floorplan_square_pin_swap.sed : swaps m_axis_tdata[3] and [4] on the east edge, so check_floorplan must fail
s/^\( *- \)m_axis_tdata\[3\] + NET m_axis_tdata\[3\] /\1m_axis_tdata[4] + NET m_axis_tdata[4] /
t
s/^\( *- \)m_axis_tdata\[4\] + NET m_axis_tdata\[4\] /\1m_axis_tdata[3] + NET m_axis_tdata[3] /
