set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

set r0 [find_macro fakeregfile_128x64 u_r0?u_macro]
set r1 [find_macro fakeregfile_128x64 u_r1?u_macro]
set r2 [find_macro fakeregfile_128x64 u_r2?u_macro]
set r3 [find_macro fakeregfile_128x64 u_r3?u_macro]
set slice_width [ord::dbu_to_microns [[$r0 getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[$r0 getMaster] getHeight]]

# R0 and R1 face across the west strip, R2 and R3 across the east strip,
# along the north edge; R1 and R2 stand back to back in the middle.
set row [expr {$top - $slice_height}]
set middle [expr {($left + $right) / 2.0}]
place_macro_on_grid $r0 $left $row MY
place_macro_on_grid $r1 [expr {$middle - $slice_gap / 2.0 - $slice_width}] $row R0
place_macro_on_grid $r2 [expr {$middle + $slice_gap / 2.0}] $row MY
place_macro_on_grid $r3 [expr {$right - $slice_width}] $row R0
