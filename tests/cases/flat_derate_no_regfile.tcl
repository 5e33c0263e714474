# the flat run's derate of the register files, read where no register file is linked
foreach library $::env(LIBS_TT) {
    read_liberty $library
}
read_verilog tests/cases/flat_derate_no_regfile.v
link_design flat_case
read_sdc constraints/mbr_top_flat.sdc
