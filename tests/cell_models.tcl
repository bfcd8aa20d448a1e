# ============================================================================
# cell_models.tcl : standard cell simulation models from Liberty
# ============================================================================

yosys -import
source flow/settings.tcl

set flavours {L R SL}
set output $::env(CELL_MODELS)

# Functions are the same at every corner, so the typical views serve
foreach flavour $flavours {
  foreach file [cell_liberty $flavour TT] {
    read_liberty -ignore_miss_func $file
  }
}

# The clock gate and the macros have their own models in tb/models
delete ICG*
select -assert-none ICG*

write_verilog -noattr $output

# Taps, fillers and decaps have no Liberty view and no signal pin, so they
# become empty modules, named as the kit's LEF names them
set models [open $output a]
foreach flavour $flavours {
  set lef [open [cell_lef $flavour]]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^MACRO\s+((TAPCELL|FILLER|DECAP)\S*)} $line -> name]} {
      puts $models "module $name;\nendmodule\n"
    }
  }
  close $lef
}
close $models
