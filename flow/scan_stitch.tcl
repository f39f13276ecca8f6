set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# CHAIN HEADS
# Each chain starts on a flop of the rx domain, so that its scan input from rx_data stays on rx_clk in the
# functional modes and needs no crossing bound. The rx flops nearest the west pads are taken, apart from
# synchronizer stages.
set rx_clock [[[$block findInst u_core.u_clock_reset.rx_clock_mux.mux_cell] findITerm X] getNet]
set rx_flops {}
foreach iterm [$rx_clock getITerms] {
    set inst [$iterm getInst]
    if {[string match *sync* [$inst getName]]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq $scan_enable} {
        lappend rx_flops [list [lindex [$inst getLocation] 0] $inst]
    }
}
set heads [lmap flop [lrange [lsort -integer -index 0 $rx_flops] 0 3] {lindex $flop 1}]
if {[llength $heads] != 4} {
    utl::error FLW 930 "found [llength $heads] scan flops on the rx clock, not 4 chain heads"
}

# CHAIN ORDER
# The other flops are taken in bands 60 um high, west to east and east to west in turn, so each link is
# short. The band order is then cut into four chains of equal length.
set band [ord::microns_to_dbu 60.0]
set flops {}
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} continue
    set inst [$iterm getInst]
    if {$inst in $heads} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]

set chains 4
set count [llength $order]

# STITCHING
# Chain c shifts in on rx_data[c] and out through the test mux of tx_data[c], in place of that mux's tie cell.
# A chain must not end on the first stage of a synchronizer, so such a tail swaps places with the flop before it.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    # Chains differ by one flop at most where the count does not divide by four.
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [concat [lindex $heads $chain] [lrange $order $first $last]]
    if {[string match *sync*stage\[0\]* [plain_name [lindex $members end]]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set source [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
    }

    set scan_out [[$block findInst u_core.u_scan_out_mux_$chain] findITerm A1]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    utl::info FLW 902 "scan chain $chain: [llength $members] flops, rx_data\[$chain\] to tx_data\[$chain\]"
}
