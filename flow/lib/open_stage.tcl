# ------------------------------------------------------------------
# open_stage.tcl
# Loads a saved stage with constraints and rules
# ------------------------------------------------------------------

source flow/lib/read_kit.tcl

read_db $results/$previous_stage.odb
read_sdc $sdc_file
source $kit/setRC.tcl
source $kit/rules.tcl
set_dont_use $dont_use_cells
