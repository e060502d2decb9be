# UPF file that does not exist

set expected_failures {files}
set upf_file upf/sutlej_crg_missing.upf
