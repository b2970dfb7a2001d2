# ==============================================================================
# report_clocks_open_branch.tcl
# One gated core_clk branch net without its wire
# ==============================================================================

foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  if {"core_clk" in [lmap clock [get_property [get_pins -of_objects $gate -filter "is_clock == 1"] clocks] {get_name $clock}]} {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    odb::dbWire_destroy [[sta::sta_to_db_net $net] getWire]
    break
  }
}
