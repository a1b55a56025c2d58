# offsets at the slow corner from the mean arrival at the core_clk registers, in ps

# input staging: the read into the bank mux and XOR is the memory path that the pipeline budgets
# tightest. At placement both it and the reader's writes into the banks had over 400 ps to spare,
# so both banks are clocked 30 ps early, which gives the read data more of the cycle and eases
# the memories' 50 ps hold at their inputs. 30 ps is one tree level above the leaves; 60 ps fell
# between two levels and was reached only within 30 ps
clock_offset {u_gather_reader.g_bank[*].u_stage.u_clock_gate.u_icg} -30
