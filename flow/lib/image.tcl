# Layout picture of the placed block, about 1600 pixels wide

read_db $::env(RESULTS_DIR)/3_place.odb
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr { $width / 1600.0 }] $::env(IMAGE_FILE)
