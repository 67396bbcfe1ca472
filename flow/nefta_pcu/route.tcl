# ================================================================
#  route.tcl  Routing settings of nefta_pcu
# ================================================================

# Metal1 carries the rails and the cells' pins, so routing starts on Metal2
set route_min   Metal2
set clock_min   Metal4

# Share of each layer's tracks held back in global routing. Metal2 is
# crowded by pin access under the dense west logic, and a crowded Metal2
# slows the detailed router most. The horizontal layers keep more: with
# 0.50 on Metal3 and 0.15 on Metal5, 25 edges overflowed where the frame
# bus channel meets the north and south edges beside the SRAM rows.
set route_adjustments {
  Metal2 0.65
  Metal3 0.30
  Metal4 0.15
  Metal5 0.05
}

# ----------------------------------------------------------------
#  Antennas and fill
# ----------------------------------------------------------------

set antenna_diode  sg13g2_antennanp
set antenna_rounds 5
set antenna_margin 30

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b)
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# ----------------------------------------------------------------
#  Detailed routing
# ----------------------------------------------------------------

set route_end_round  64
set antenna_reroutes 2
