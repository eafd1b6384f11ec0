+define+FUNCTIONAL
tb/models/sg13g2_slgcp_1.v
tb/models/sg13g2_mux2_1.v
tb/models/sg13g2_buf_8.v
tb/models/sg13g2_dlygate4sd3_1.v
tb/models/sg13g2_tielo.v
tb/models/sg13g2_tiehi.v
tb/models/sg13g2_IOPadIn.v
tb/models/sg13g2_IOPadOut16mA.v
tb/models/sg13g2_IOPadTriOut16mA.v
tb/models/sg13g2_IOPadVdd.v
tb/models/sg13g2_IOPadVss.v
tb/models/sg13g2_IOPadIOVdd.v
tb/models/sg13g2_IOPadIOVss.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
