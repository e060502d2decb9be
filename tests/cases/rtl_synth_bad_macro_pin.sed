# Drive the read enable of one regfile macro with its write enable
# expect: ^rtl_synth: differs: macro_input\.g_outs\[0\]\.u_bank\.u_regfile\.u_macro\.ren_in$
s/\.ren_in(\\g_outs\[0\]\.u_bank\.u_regfile\.macro_read_enable )/.ren_in(\\g_outs[0].u_bank.u_regfile.macro_write_enable )/
