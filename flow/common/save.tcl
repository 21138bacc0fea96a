write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
