source [file dirname [info script]]/settings.tcl

# Extraction of a routed DEF as the sign-off reads it. The router's own extraction reads some clock
# trunks up to 0.17 ns faster at ss than this one, so the clock matching and the clock report take
# their arrivals from here.
set rules [expr {[info exists ::env(EXTRACT_RULES)] ? $::env(EXTRACT_RULES) : "max"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(EXTRACT_SPEF)
