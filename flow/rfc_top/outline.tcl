# The die follows from the partitions' outlines: the north row holds two
# coders and the front end with a plain channel on each side of it, the
# south row two coders, and the spine lies between the rows.
set db [ord::get_db]
set coder_width [ord::dbu_to_microns [[$db findMaster rfc_coder] getWidth]]
set coder_height [ord::dbu_to_microns [[$db findMaster rfc_coder] getHeight]]
set frontend_width [ord::dbu_to_microns [[$db findMaster rfc_frontend] getWidth]]
set frontend_height [ord::dbu_to_microns [[$db findMaster rfc_frontend] getHeight]]
set die_width [expr {2 * $core_margin + 2 * $coder_width + $frontend_width + 2 * $channel_width}]
set die_height [expr {2 * $core_margin + max($coder_height, $frontend_height) + $spine_height + $coder_height}]
