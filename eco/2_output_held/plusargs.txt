# Release 1.5 testbench runs of STATUS bit 7
