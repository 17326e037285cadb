set coder0 [find_macro rfc_coder u_coder0]
set coder1 [find_macro rfc_coder u_coder1]
set coder2 [find_macro rfc_coder u_coder2]
set coder3 [find_macro rfc_coder u_coder3]
set frontend [find_macro rfc_frontend u_frontend]
set coder_width [ord::dbu_to_microns [[$coder0 getMaster] getWidth]]
set coder_height [ord::dbu_to_microns [[$coder0 getMaster] getHeight]]
set frontend_width [ord::dbu_to_microns [[$frontend getMaster] getWidth]]

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set frontend_height [ord::dbu_to_microns [[$frontend getMaster] getHeight]]

# north row, port edges south: the coders' pins at the ends nearest the front end
place_macro_on_grid $coder0 $left [expr {$top - $coder_height}] R0
place_macro_on_grid $frontend [expr {$left + $coder_width + $channel_width}] [expr {$top - $frontend_height}] R0
place_macro_on_grid $coder1 [expr {$right - $coder_width}] [expr {$top - $coder_height}] MY

# south row, port edges north, with the merge region between the coders under the front end
place_macro_on_grid $coder2 $left $bottom MX
place_macro_on_grid $coder3 [expr {$right - $coder_width}] $bottom R180
