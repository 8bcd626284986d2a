# ----------------------------------------------------------------------
# miter.tcl    Original and mutated tile in one flattened model
# ----------------------------------------------------------------------

# Arguments: output, mutated file, harness parameters (NAME=VALUE
# separated by commas), then the tile's RTL files
lassign $argv output mutated parameters
set files [lrange $argv 3 end]
set mutant_files [lmap file $files {expr {[file tail $file] eq [file tail $mutated] ? $mutated : $file}}]

yosys plugin -i slang
yosys read_verilog -icells formal/icg_model.v
yosys design -save cell_models

# Each tile flattened on its own, with the signals that the lemmas read
# brought out as ports
foreach {name sources} [list original $files mutant $mutant_files] {
  yosys design -load cell_models
  yosys read_slang --top sdd_tile -j 1 {*}$sources
  yosys hierarchy -top sdd_tile
  yosys proc
  yosys flatten
  yosys expose w:stage_valid w:u_lrp_search.u_taken.q w:u_lrp_search.g_late.g_extract?0?.u_found.q
  yosys rename sdd_tile ${name}_tile
  yosys design -stash $name
}

yosys design -copy-from original -as original_tile original_tile
yosys design -copy-from mutant -as mutant_tile mutant_tile
yosys read_verilog -formal -sv formal/tile_miter.sv
foreach parameter [split $parameters ,] {
  lassign [split $parameter =] key value
  yosys chparam -set $key $value tile_miter
}
yosys hierarchy -top tile_miter
yosys proc
yosys flatten

# Half-cycle model: every register samples on the global step
yosys clk2fflogic
yosys write_rtlil $output
