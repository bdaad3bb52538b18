# ------------------------------------------------------------------
# floorplan_swapped_data.sed  Placed DEF with two data pins swapped
# ------------------------------------------------------------------
# m_axis_tdata[20] and [21] trade places on the east edge
s/^    - m_axis_tdata\[20\] + NET m_axis_tdata\[20\] /    - m_axis_tdata[swap] + NET m_axis_tdata[21] /
s/^    - m_axis_tdata\[21\] + NET m_axis_tdata\[21\] /    - m_axis_tdata[20] + NET m_axis_tdata[20] /
s/^    - m_axis_tdata\[swap\] /    - m_axis_tdata[21] /
