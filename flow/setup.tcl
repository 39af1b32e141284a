# Liberty at both corners, shared by every OpenROAD stage

define_corners slow fast
read_liberty -corner slow $::env(STD_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(STD_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
