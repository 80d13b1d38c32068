#===============================================================================
# clock_tree.tcl: clock wire model and SRAM clocks before the tree
#===============================================================================

# The router gave R3's clock 58% of its wire on M2 and M3 (leaves) and 37% on
# M4 and M5 (trunks). The model is the length-weighted mean of those layers,
# 31.9 ohm/um and 0.174 fF/um, where M5 alone gave 19.3 ohm/um.
set_wire_rc -clock -resistance 0.0319 -capacitance 0.1737

# The tree builder puts the SRAM clock pins on its macro tree, apart from the
# registers, and clocked them up to 150 ps away from the register mean in R3.
# They leave the clock net here, and clock_tree_repair.tcl hangs each one on
# the register tree at the arrival that its input hold needs.
set ::dpe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "clock_tree: [$inst getName] has no clock"
    }
    lappend ::dpe_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock_tree: [llength $::dpe_sram_clocks] SRAM clock pins off the clock net"
