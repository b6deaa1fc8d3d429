source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)

# The lane's finished database, extracted once. Flat timing reads the file under each lane instance.
read_db $::env(FLOW_IN)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)
