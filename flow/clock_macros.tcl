# MACRO CLOCK PINS
# The tree builder would balance the SRAMs against their registers, but the macros need their clock early
# (DIN and BM hold, DOUT margin). Their clock pins leave clk_core here and get their own branch after the tree.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        incr held
        $iterm disconnect
    }
}
puts "clock_macros: $held macro clock pins held out of the tree"
