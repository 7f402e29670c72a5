+incdir+tb
model/lluta_model_pkg.sv
tb/lluta_trg_tb.sv
