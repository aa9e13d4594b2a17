tb/blff_model.sv
tb/blff_tb.sv
