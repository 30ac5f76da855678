tb/models/fakeram_256x128.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram7_256x256.v
checks/reset_xcheck_top.sv
