# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the metal-only fix on the spare base
# ------------------------------------------------------------------

# Release 2.2 is release 2.1's routed layout with a patch in metal, so
# release 2.1's settings stand, and the lines below add the fix's.
source flow/umtata_rpi_1ghz_spare/setup.tcl
set block_dir [file dirname [info script]]

# ------------------------------------------------------------------
# Fix
# ------------------------------------------------------------------

# Masks from V5 up are reused, so the fix routes on M2 to M5 from pins
# on M1, and a net whose pins change may hold no wire above M5.
set metal_route_layers M2-M5
set metal_held_layers  {V5 M6 V6 M7 V7 M8 V8 M9}

# Hold repair may use spare buffers and inverter pairs alone.
set metal_hold_kinds   {buf inv}

# The clock trees are release 2.1's and stay as they are, so the final
# stage trims no clk_axi chain buffer.
unset -nocomplain clock_axi_target_ps
