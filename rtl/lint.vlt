`verilator_config

// Kit SRAM models are read as delivered and are not edited.
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
