# CELL CHANGES OF AN ECO
# Lists the cells of the start database (START) that the final database (FINAL) has resized, moved or
# removed, fill and decap aside (the fill is placed again), and marks those that drive a clock net.
# A report for the change's record: sign-off's frozen check judges what is kept.
proc read_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    dict set cells [$inst getName] [list $master [$inst getLocation] $clock]
  }
  return $cells
}
set start [read_cells $::env(START)]
set final [read_cells $::env(FINAL)]
set counts {resized 0 moved 0 removed 0 clock 0}
dict for {name cell} $start {
  lassign $cell master place clock
  set kind [expr {$clock ? "clock tree cell" : "cell"}]
  if {![dict exists $final $name]} {
    puts "ECO CELLS removed $kind $name ($master)"
    dict incr counts removed
    if {$clock} { dict incr counts clock }
    continue
  }
  lassign [dict get $final $name] final_master final_place
  if {$final_master ne $master} {
    puts "ECO CELLS resized $kind $name $master -> $final_master"
    dict incr counts resized
    if {$clock} { dict incr counts clock }
  }
  if {$final_place ne $place} {
    puts "ECO CELLS moved $kind $name"
    dict incr counts moved
    if {$clock} { dict incr counts clock }
  }
}
set tree_cells [llength [lmap cell [dict values $start] {if {![lindex $cell 2]} continue; set cell}]]
if {$tree_cells == 0} {
  puts "ECO CELLS no start cell drives a clock net"
  exit 1
}
puts [format "ECO CELLS %d start cells (fill and decap aside), %d of them clock tree cells: %d resized, %d moved, %d removed, %d changes on clock tree cells; %d cells added" \
  [dict size $start] $tree_cells [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
  [dict get $counts clock] [llength [lmap name [dict keys $final] {if {[dict exists $start $name]} continue; set name}]]]
