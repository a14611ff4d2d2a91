# deliberate test bug: one spare NOR2 input taken off its cluster's tie cell and left open
read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst spare_05_nor2_1]
set pin [$inst findITerm A]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "fault: [$inst getName]/A disconnected from [$net getName]"
write_db $::env(CHECK_DB)
