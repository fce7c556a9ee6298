+define+PPHT_RAM_MIRROR
-y rtl/top
-y rtl/accum
-y rtl/walker
-y rtl/common
-y tb/macros
+libext+.v
tb/ppht_ram_mirror.sv
tb/keady_ppht_tb.sv
