# Clock tree checks on a broken tree

source flow/settings.tcl
source flow/clock_checks.tcl
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

proc expect_failure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "clock_checks_test: $name fails as it must: $message"
        return
    }
    puts "clock_checks_test: FAIL: $name passed on a broken tree"
    exit 1
}

# check the tree as built
check_clock_stages clock_checks_test $clock_stages
check_gate_test_enables clock_checks_test

# move a memory gate's test enable off scan_en
set memory_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_bank_0.u_clock_gate* [$inst getName]]} {
        set memory_gate $inst
    }
}
if {$memory_gate eq ""} {
    puts "clock_checks_test: FAIL: no clock gate of u_bank_0"
    exit 1
}
$memory_gate setDoNotTouch 0
set test_enable [$memory_gate findITerm SE]
set scan_net [$test_enable getNet]
$test_enable disconnect
set loose_net [odb::dbNet_create $block clock_checks_test_loose]
$test_enable connect $loose_net
expect_failure "the test enable check" {check_gate_test_enables clock_checks_test}
$test_enable disconnect
$test_enable connect $scan_net
check_gate_test_enables clock_checks_test

# move a spare gate's test enable onto a functional net
set spare_gate [$block findInst spare_c00_gate_0]
if {$spare_gate eq "NULL"} {
    puts "clock_checks_test: FAIL: no spare gate spare_c00_gate_0"
    exit 1
}
$spare_gate setDoNotTouch 0
set spare_enable [$spare_gate findITerm SE]
set tie_net [$spare_enable getNet]
$tie_net setDoNotTouch 0
$spare_enable disconnect
$spare_enable connect [[$memory_gate findITerm ENA] getNet]
expect_failure "the test enable check on a spare gate" {check_gate_test_enables clock_checks_test}
$spare_enable disconnect
$spare_enable connect $tie_net
check_gate_test_enables clock_checks_test

# hang a register one stage higher
set leaf [$block findInst clock_leaf_0]
$leaf setDoNotTouch 0
set sink ""
foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
        set sink $iterm
        break
    }
}
$sink disconnect
$sink connect [[$leaf findITerm A] getNet]
expect_failure "the stage count" {check_clock_stages clock_checks_test $clock_stages}
puts "clock_checks_test: PASS: every check fails on a broken tree"
