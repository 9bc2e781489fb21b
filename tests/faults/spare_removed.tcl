# A planned spare taken out of the layout
set victim [$block findInst spare_05_nand_2]
puts "Fault: [$victim getName] removed"
odb::dbInst_destroy $victim
