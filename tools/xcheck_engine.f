tb/models/fakeram_256x128.v
checks/reset_xcheck_engine.sv
