# Clock tree checks on a broken tree

source flow/settings.tcl
source flow/clock_checks.tcl
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# A pattern, where given, is what the failure must say; a failure for any
# other reason fails the test.
proc expect_failure {name script {pattern *}} {
    if {[catch {uplevel 1 $script} message]} {
        if {![string match $pattern $message]} {
            puts "clock_checks_test: FAIL: $name failed for another reason: $message"
            exit 1
        }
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

# put an inverter between scan_en's tree and the memory gate
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] clock_checks_test_inverter]
set inverted_net [odb::dbNet_create $block clock_checks_test_inverted]
[$inverter findITerm A] connect $scan_net
[$inverter findITerm Y] connect $inverted_net
$test_enable disconnect
$test_enable connect $inverted_net
expect_failure "the test enable check with an inverter" {check_gate_test_enables clock_checks_test} \
    "*1 clock gates with the test enable inverted from scan_en*"
$test_enable disconnect
$test_enable connect $scan_net
odb::dbInst_destroy $inverter
check_gate_test_enables clock_checks_test

# move a spare gate's test enable onto a functional net
# With the ECO table the gate is the first one that the table does not list.
set spare_name spare_c00_gate_0
if {[eco_table_given]} {
    set eco [eco_table_cells]
    foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {[string match spare_c*_gate_* $inst] && ![dict exists $eco $inst]} {
            set spare_name $inst
            break
        }
    }
}
set spare_gate [$block findInst $spare_name]
if {$spare_gate eq "NULL"} {
    puts "clock_checks_test: FAIL: no spare gate $spare_name"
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

# break the ECO table's spare flops as clock sinks
# These trials run only with the ECO table, on a layout whose listed spare
# flops are on their clk leaves; each change is undone after its trial.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
    return $old
}

if {[eco_table_given]} {
    set eco [eco_table_cells]
    set listed_flop ""
    dict for {name row} $eco {
        if {[dict get $row clock_leaf] ne "" && [$block findInst $name] ne "NULL"} {
            set listed_flop [$block findInst $name]
            break
        }
    }
    set unlisted_flop ""
    foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {[string match spare_c*_flop_* $inst] && ![dict exists $eco $inst]} {
            set unlisted_flop [$block findInst $inst]
            break
        }
    }
    set gated_leaf [$block findNet clock_gated_leaf_0_out]
    if {$listed_flop eq "" || $unlisted_flop eq "" || $gated_leaf eq "NULL"} {
        puts "clock_checks_test: FAIL: the ECO trials need a listed spare flop in the layout, an unlisted one and clock_gated_leaf_0_out"
        exit 1
    }
    regexp {^(spare_c\d+)_} [$listed_flop getName] -> cluster
    set listed_tie [$block findNet ${cluster}_low]
    set leaf_net [[$listed_flop findITerm CLK] getNet]

    # take a listed spare flop's clock back to its tie
    move_pin $listed_flop CLK $listed_tie
    expect_failure "the ECO sink check on a listed spare flop held on its tie" {check_clock_stages clock_checks_test $clock_stages} \
        "*1 faults of the ECO table's spare flops*[$listed_flop getName] is no clk sink*"
    move_pin $listed_flop CLK $leaf_net

    # move a listed spare flop onto a gated leaf
    move_pin $listed_flop CLK $gated_leaf
    expect_failure "the ECO sink check on a listed spare flop on a gated leaf" {check_clock_stages clock_checks_test $clock_stages} \
        "*[$listed_flop getName] CLK at $clock_stages stages behind a clock gate*"
    move_pin $listed_flop CLK $leaf_net

    # clock an unlisted spare flop from the listed flop's leaf
    set unlisted_tie [move_pin $unlisted_flop CLK $leaf_net]
    expect_failure "the ECO sink check on an unlisted spare flop" {check_clock_stages clock_checks_test $clock_stages} \
        "*1 faults of the ECO table's spare flops*unlisted spare [$unlisted_flop getName] is a clk sink"
    move_pin $unlisted_flop CLK $unlisted_tie

    # put an unlisted spare gate's test enable on scan_en
    # Without the table such a gate counts as a functional gate; with it, an
    # unlisted gate must stay on its tie.
    set spare_tie [move_pin $spare_gate SE $scan_net]
    expect_failure "the test enable check on an unlisted spare gate on scan_en" {check_gate_test_enables clock_checks_test} \
        "*1 clock gates with the test enable off scan_en, for example [$spare_gate getName]"
    move_pin $spare_gate SE $spare_tie
    check_clock_stages clock_checks_test $clock_stages
    check_gate_test_enables clock_checks_test
}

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
