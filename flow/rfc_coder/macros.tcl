set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

set init [find_macro fakeram7_64x256 u_init?u_macro]
set ob [find_macro fakeregfile_128x64 u_ob?u_macro]
set w0 [find_macro fakeregfile_64x64 u_w0?u_macro]
set w1 [find_macro fakeregfile_64x64 u_w1?u_macro]
set w2 [find_macro fakeregfile_64x64 u_w2?u_macro]
set w3 [find_macro fakeregfile_64x64 u_w3?u_macro]
set slice_width [ord::dbu_to_microns [[$w0 getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[$w0 getMaster] getHeight]]
set ob_width [ord::dbu_to_microns [[$ob getMaster] getWidth]]

# INIT in the south-west corner, pins east, read data at its north end
place_macro_on_grid $init $left $bottom R180

# OB in the south-east corner, pins west toward the byte packer
place_macro_on_grid $ob [expr {$right - $ob_width}] $bottom R0

# W0 and W1 face across strip A, W2 and W3 across strip B, along the north edge
# W1 and W2 stand back to back in the middle, where neither has pins.
set row [expr {$top - $slice_height}]
set middle [expr {($left + $right) / 2.0}]
place_macro_on_grid $w0 $left $row MY
place_macro_on_grid $w1 [expr {$middle - $slice_gap / 2.0 - $slice_width}] $row R0
place_macro_on_grid $w2 [expr {$middle + $slice_gap / 2.0}] $row MY
place_macro_on_grid $w3 [expr {$right - $slice_width}] $row R0
