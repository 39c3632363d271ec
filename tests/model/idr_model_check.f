rtl/idr_pkg.sv
model/idr_model.sv
tests/model/idr_model_check.sv
