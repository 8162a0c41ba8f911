# ============================================================================
# extract_fill.tcl : extraction of 6_final with its fill tied to VSS
# ============================================================================

# The kit's extraction leaves dbFill shapes out. As special wires of VSS
# they are seen, as grounded metal. The database is not written again.
read_db $::env(RESULTS_DIR)/6_final.odb
set block  [ord::get_db_block]
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
set fills  0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 1120 "$fills fill shapes tied to VSS."

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final_fill.spef
