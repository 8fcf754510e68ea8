# Rows and taps
# The plain channels hold wires only, so the rows are cut out of their hard blockages before the taps
# and endcaps go in; otherwise these would stand fixed inside the blockages. The rest follows the
# platform: endcaps at the row ends and taps every 25 um.
set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
            [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        set sites_west [expr {max(0, ([$box xMin] - $x) / $site_width)}]
        set east_start [expr {min($sites, ([$box xMax] - $x + $site_width - 1) / $site_width)}]
        odb::dbRow_destroy $row
        if {$sites_west > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $sites_west $site_width
        }
        if {$east_start < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$x + $east_start * $site_width}] $y $orient HORIZONTAL \
                [expr {$sites - $east_start}] $site_width
        }
    }
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
