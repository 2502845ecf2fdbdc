# ====================================================================
# clock_late_port_register.tcl   Front-end register clocked four buffers late
# ====================================================================

# The clock report must fail on this: the register that takes fe_i[0]
# gets four buffers in front of its clock pin, which puts it far beyond
# the port spread allowed against the mean arrival.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Register behind the port, through buffers and inverter pairs
set net [[$block findBTerm {fe_i[0]}] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]]} {
            set register [$iterm getInst]
            break
        }
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$next eq ""} {
        break
    }
    set net $next
}
if {$register eq ""} {
    error "no register found behind fe_i\[0\]"
}

set clock_pin [$register findITerm CLK]
set source    [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $buffer late_clock_buffer_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    set source [odb::dbNet_create $block late_clock_net_$index]
    $source setSigType CLOCK
    [$cell findITerm Y] connect $source
}
$clock_pin connect $source
puts "clock pin of [$register getName] moved behind four buffers"
