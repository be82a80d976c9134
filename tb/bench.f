+incdir+tb
+define+UMQ_WATCH
-y rtl
+libext+.v
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/ICGx1_ASAP7_75t_R.v
tb/umq_model.sv
tb/pleat_umq_tb.sv
