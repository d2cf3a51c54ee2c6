# deliberate test bug: 24 buffers in series in front of one register of the third step of
# chain position 3, placed on the register, so that this stage falls far behind the others
source scripts/layout/levels.tcl
source scripts/layout/stages.tcl
set check_name stage_delay_placed

suppress_message STA 1212
foreach file $::env(FAULT_LIBS) {
  read_liberty $file
}
read_db $::env(FAULT_IN)

set target ""
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] eq "D" && [stage_of $name] eq "chain pos3 stage3"
      && [string match *pos3_stage3_metric_low* $name]} {
    set target $pin
    break
  }
}
if {$target eq ""} {
  error "no pos3_stage3_metric_low register in $::env(FAULT_IN)"
}

set inst [sta::sta_to_db_inst [get_cells -of_objects $target]]
lassign [$inst getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
for {set index 0} {$index < 24} {incr index} {
  insert_buffer -load_pins $target -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name fault_delay_$index -net_name fault_delay_net_$index
}
puts "[get_full_name $target] now behind 24 buffers"

write_db $::env(FAULT_OUT)
