# deliberate test bug: one cluster's LVT NAND2 swapped to its RVT twin, as a Vt recovery that ignored don't-touch would leave it
read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst spare_00_nand2_lvt]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
$inst setDoNotTouch 1
puts "fault: [$inst getName] is now [[$inst getMaster] getName]"
write_db $::env(CHECK_DB)
