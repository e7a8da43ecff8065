# Drill d01 change list

# Rebuild STATUS or ID read from the decode
connect spare_x155y011_nor2 A _141286_/Y
connect spare_x155y011_nor2 B _157386_/Y
connect spare_x155y011_inv1 A spare_x155y011_nor2/Y

# Add the LAMBDA decode and invert
connect spare_x164y020_aoi21 A1 _141279_/Y
connect spare_x164y020_aoi21 A2 _141306_/Y
connect spare_x164y020_aoi21 B spare_x155y011_inv1/Y

# Move the response error register to the new term
connect u_cfg_regs.resp_error$_DFFE_PP_ D spare_x164y020_aoi21/Y

# Count the fix in the ID
revision 0x02
