tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeram7_64x256.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/nto_tb_pkg.sv
tb/nto_bench.sv
tb/appledore_nto_tb.sv
tb/nto_qp_state_checks.sv
