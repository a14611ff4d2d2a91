# macros of releases 1.0 to 1.5, in one row along the north edge: wrapper,
# orientation, lower-left corner in um, core edges touched
set MACRO_TABLE {
    {k_ram0 MY 2.160 46.944 {west north}}
    {k_ram1 R0 40.880 46.944 {north}}
    {s_bank0 R180 77.472 88.920 {north}}
    {s_bank1 MY 77.472 46.848 {}}
    {s_bank2 MX 116.192 88.920 {north}}
    {s_bank3 R0 116.192 46.848 {}}
    {v_ram0 MY 152.784 46.944 {north}}
    {v_ram1 R0 191.504 46.944 {east north}}
}

# signal pins: name pattern, die edge, span of the pin centres along it in um;
# the streams end below s_bank1, the lowest macro
set PIN_REGIONS {
    {s_axis_* west 0 46.848}
    {m_axis_* east 0 46.848}
    {* south 0 210.384}
}
