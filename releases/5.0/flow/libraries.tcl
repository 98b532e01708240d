# Cell and macro views

# Read the technology first, then the cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the slow corner, macros last
foreach library [concat $::env(SLOW_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
