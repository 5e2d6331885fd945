# Before design repair

# Buffer high-fanout nets by gain first, which gives the reset and scan enable shallow trees of strong
# buffers; the stock repair that follows builds deep chains of the smallest buffer
repair_design -buffer_gain 4.0 -match_cell_footprint
