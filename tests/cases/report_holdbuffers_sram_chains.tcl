# ==============================================================================
# report_holdbuffers_sram_chains.tcl
# Hold buffers on every write data input of one SRAM
# ==============================================================================

set count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      for {set step 0} {$step < 4} {incr step} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
          -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -buffer_name case_chain]
        [$block findInst [get_full_name $buffer]] rename hold[expr {9100000 + [incr count]}]
      }
    }
  }
  break
}
puts "case: $count hold buffers added on the write data of one SRAM"
