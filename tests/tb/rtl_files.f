rtl/sim/ecp5_io_models.sv
rtl/sim/ecp5_pll_model.sv
rtl/sim/ecp5_lut_model.sv
-f rtl/files.f
