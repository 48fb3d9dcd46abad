# Spare cell clusters

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_geometry $::env(RESULTS_DIR)/spare_geometry.txt
set spare_plan $::env(RESULTS_DIR)/spare_plan.txt

# Write the rows and everything that a cluster must not overlap
set handle [open $spare_geometry w]
puts $handle "dbu [$spare_block getDbUnitsPerMicron]"
set core [$spare_block getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    puts $handle "row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]"
}
foreach inst [$spare_block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } else {
        puts $handle "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    puts $handle "[expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
        puts $handle "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach master {SDFHx1 DFFHQNx1 NAND2x1 NOR2x1 INVx1 AO21x1 OA21x2 XOR2x1 BUFx2 TIEHIx1 TIELOx1} {
    set cell [$spare_db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "spare cells: no master ${master}_ASAP7_75t_R"
    }
    puts $handle "width ${master}_ASAP7_75t_R [$cell getWidth]"
}
close $handle

# Plan the clusters
puts [exec python3 $::env(PROJECT_ROOT)/scripts/spare_plan.py --geometry $spare_geometry --output $spare_plan \
    --reach $::env(SPARE_REACH) 2>@1]

# Create each spare where the plan puts it, fixed, with every input on its cluster's tie net
set handle [open $spare_plan]
set spare_count 0
set spare_nets {}
while {[gets $handle line] >= 0} {
    lassign $line kind name master_name x y orient net_name
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set net [$spare_block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $spare_block $net_name]
        lappend spare_nets $net
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set direction [$mterm getIoType]
        if {($kind eq "cell" && $direction eq "INPUT") || ($kind eq "tie" && $direction eq "OUTPUT")} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    # Leave the flip-flops free of dont-touch, which stops the tree builder.
    if {![string match *DFF* $master_name] && ![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
    }
    incr spare_count
}
close $handle
foreach net $spare_nets {
    $net setDoNotTouch 1
}
global_connect
puts "Spare cells: $spare_count placed and tied"
