# Picture of a routed layout

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Mark each spare cluster with a keep-out box a hundredth of the die wider than the cluster, at least 1.5 um, which
# the picture draws hatched. The boxes live in this session alone.
set block [ord::get_db_block]
set keepouts [$block getBlockages]
set margin [expr {max(round(1.5 * [$block getDbUnitsPerMicron]), [[$block getDieArea] dx] / 100)}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
}
dict for {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}]
}
puts "Routed picture: [dict size $clusters] spare clusters marked"

# Show the signal wires over the cells, and leave out the power grid and the fill cells.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)

# Show the spares alone among the standard cells, over the macros, without wires or the layout's own keep-outs.
foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
    }
}
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(SPARE_IMAGE_FILE)
