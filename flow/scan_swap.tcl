source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan
set block [ord::get_db_block]

# SCAN CELLS
# Every flip-flop becomes its mux-D scan twin with the same drive, name and connections. The scan data pins stay open
# until the chains are stitched by location after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive]} continue
    set name [$inst getName]
    set links {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_$drive] $name]
    foreach {pin net} $links {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flip-flops swapped"

write_stage 2_scan_swap
