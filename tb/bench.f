-y rtl/top
-y rtl/accum
-y rtl/walker
-y rtl/common
-y tb/macros
+libext+.v
tb/keady_ppht_tb.sv
