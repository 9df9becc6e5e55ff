# Kit views: the technology, cell and macro LEFs, and the Liberty of each
# corner named, read after the settings

proc read_kit {corner_names} {
  global tech_lef cell_lefs macro_lefs corner_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
