# the block being built, its own settings and its build folder
set block_name $::env(BLOCK)
set block_dir flow/$block_name
set build $::env(BUILD)
if {![file isdirectory $block_dir]} {
  error "no block settings in $block_dir"
}
