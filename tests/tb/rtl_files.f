rtl/sim/ecp5_io_models.sv
rtl/sim/ecp5_pll_model.sv
-f rtl/files.f
