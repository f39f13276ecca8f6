# SCAN FLOPS
# scan_replace fails on IHP once the power grid exists, so flops are swapped here, before it is built.
scan_replace

# SCAN ENABLE
# Every scan flop on clk_core shifts under scan_en. The TAP and its reset synchronizer stay on TCK and are
# not scanned. TCK reaches them from the ring_clk pad through buffers and inverters alone, while the scanned
# ring logic is behind the test clock mux, so that walk finds exactly the TCK flops.
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set tck_nets [list [[[$block findInst u_pad_ring_clk] findITerm p2c] getNet]]
for {set index 0} {$index < [llength $tck_nets]} {incr index} {
    foreach iterm [[lindex $tck_nets $index] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $tck_nets} {
                lappend tck_nets [$output getNet]
            }
        }
    }
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_inst [odb::dbInst_create $block $tie_master tck_scan_tie]
set tie_net [odb::dbNet_create $block tck_scan_off]
[$tie_inst findITerm L_LO] connect $tie_net

set scanned 0
set held 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set clock [$inst findITerm CLK]
    if {$enable eq "NULL" || $clock eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue

    if {[$clock getNet] in $tck_nets} {
        $enable connect $tie_net
        [$inst findITerm SCD] connect $tie_net
        incr held
    } else {
        $enable connect $scan_enable
        incr scanned
    }
}
utl::info FLW 901 "scan_replace: $scanned flops on scan_en, $held TCK flops held out of scan"
