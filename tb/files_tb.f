tb/models/fakeram7_2048x39.v
tb/models/fakeram7_256x256.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/bench_pkg.sv
tb/ahb_master.sv
tb/raw_source.sv
tb/lamp_sink.sv
tb/tld_tb.sv
