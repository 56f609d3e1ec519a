# Stage results

proc save_stage {block stage} {
  set directory build/$block/$stage
  file mkdir $directory
  write_db $directory/$block.odb
  write_def $directory/$block.def
  write_verilog $directory/$block.v
}
