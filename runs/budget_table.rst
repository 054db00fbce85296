Partition port budgets
======================

For every port of each ``ce_chain`` instance, the table gives the slack in the flat block next to the slack
of the partition timed alone against its own constraints of the same mode, which is the budgeted slack.
Setup is taken at the slow corner and hold at the fast one, in ps. Each row gives the bit of the port with
the least margin, and budget_table.csv lists every bit. A port meets its budget when the flat slack is
at least the budgeted slack. "none" marks a port without a timed path.

The mode column gives the mode that each row comes from. The ``scan_in`` and ``scan_out`` rows
come from the shift mode, the flat block with the top's shift constraints against the partition alone with
its own. Every other row comes from the functional mode, which does not time the scan flops' SI pins:
``scan_en`` is held at 0 there, and each functional session checks that every scan flop's SE pin is at 0
before it leaves SI out. The shift sessions hold the scan flops' SE pins at 1 in place of ``scan_en``, so
that the clock gates pass the clock, and each checks that every SI pin has a timed setup and hold path.

The partition alone reads its per-pin budgets after each mode's constraints: constraints/ce_chain_budgets.sdc and constraints/ce_chain_shift_budgets.sdc
in the shift mode, the first of them in the functional one (scripts/derive_budgets.py; their hashes are in
budget_table.inputs).

This page, budget_table.csv and budget_table.inputs are written by scripts/flat_timing.tcl (make flat-timing).

The flat block was read from build/desna_ce/final.v and build/ce_chain/final.v, with the parasitics
build/desna_ce/final.spef and build/ce_chain/final.spef ({corner} is SS or FF).

========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
instance  port                dir     mode   bit                 setup flat  setup budget  hold flat  hold budget  result
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
u_chain0  cfg_noise_first     input   func   cfg_noise_first[3]  445.0       155.2         130.2      16.7         met
u_chain0  cfg_noise_last      input   func   cfg_noise_last[6]   463.1       146.2         105.9      17.6         met
u_chain0  cfg_row_shift       input   func   cfg_row_shift[2]    450.3       151.9         124.6      16.8         met
u_chain0  nf_abort            input   func   nf_abort            407.1       175.4         104.4      11.4         met
u_chain0  nf_begin            output  func   nf_begin            418.4       139.7         125.0      76.8         met
u_chain0  nf_error            output  func   nf_error            383.9       100.7         139.3      94.5         met
u_chain0  nf_idle             output  func   nf_idle             461.7       177.6         99.2       57.2         met
u_chain0  nf_level            output  func   nf_level[10]        509.8       140.4         70.5       69.5         met
u_chain0  nf_level_valid      output  func   nf_level_valid      415.1       148.2         124.0      67.0         met
u_chain0  nf_ready            output  func   nf_ready            353.7       82.1          160.6      101.8        met
u_chain0  nf_start            input   func   nf_start            263.7       28.5          108.4      16.1         met
u_chain0  nf_threshold        input   func   nf_threshold[13]    445.7       170.7         126.3      12.5         met
u_chain0  nf_threshold_valid  input   func   nf_threshold_valid  251.6       9.5           112.3      17.5         met
u_chain0  row_data            output  func   row_data[34]        627.2       193.2         19.1       16.2         met
u_chain0  row_parity          output  func   row_parity          641.5       205.6         14.5       7.8          met
u_chain0  row_ready           input   func   row_ready           164.8       20.5          186.1      12.5         met
u_chain0  row_valid           output  func   row_valid           492.2       151.5         65.4       36.5         met
u_chain0  rst_n               input   func   rst_n               361.1       123.4         99.6       13.5         met
u_chain0  scan_en             input   func   scan_en             none        none          none       none         met
u_chain0  scan_in             input   shift  scan_in[6]          9261.1      4557.1        54.3       18.6         met
u_chain0  scan_out            output  shift  scan_out[1]         4561.5      4560.5        5147.7     5031.3       met
u_chain0  smp_data            input   func   smp_data[42]        181.5       162.6         8.2        7.2          met
u_chain0  smp_valid           input   func   smp_valid           160.6       154.8         12.6       11.6         met
u_chain0  sts_saturated       output  func   sts_saturated       430.8       104.1         135.0      89.1         met
u_chain1  cfg_noise_first     input   func   cfg_noise_first[1]  251.6       146.2         256.5      19.2         met
u_chain1  cfg_noise_last      input   func   cfg_noise_last[1]   288.5       169.3         241.1      11.8         met
u_chain1  cfg_row_shift       input   func   cfg_row_shift[0]    267.9       154.9         250.4      18.3         met
u_chain1  nf_abort            input   func   nf_abort            380.5       175.4         124.1      11.4         met
u_chain1  nf_begin            output  func   nf_begin            458.5       139.7         115.0      76.8         met
u_chain1  nf_error            output  func   nf_error            409.2       100.7         134.1      94.5         met
u_chain1  nf_idle             output  func   nf_idle             463.6       177.6         112.3      57.2         met
u_chain1  nf_level            output  func   nf_level[19]        523.6       142.3         67.0       66.0         met
u_chain1  nf_level_valid      output  func   nf_level_valid      484.8       148.2         83.5       67.0         met
u_chain1  nf_ready            output  func   nf_ready            369.2       82.1          161.0      101.8        met
u_chain1  nf_start            input   func   nf_start            246.0       28.5          123.6      16.1         met
u_chain1  nf_threshold        input   func   nf_threshold[1]     433.2       163.9         129.7      17.0         met
u_chain1  nf_threshold_valid  input   func   nf_threshold_valid  244.8       9.5           117.2      17.5         met
u_chain1  row_data            output  func   row_data[3]         638.6       209.6         8.0        7.0          met
u_chain1  row_parity          output  func   row_parity          635.8       205.6         8.8        7.8          met
u_chain1  row_ready           input   func   row_ready           365.5       20.5          51.3       12.5         met
u_chain1  row_valid           output  func   row_valid           574.9       151.5         40.6       36.5         met
u_chain1  rst_n               input   func   rst_n               185.9       123.4         207.4      13.5         met
u_chain1  scan_en             input   func   scan_en             none        none          none       none         met
u_chain1  scan_in             input   shift  scan_in[1]          4561.5      4560.5        5147.7     16.1         met
u_chain1  scan_out            output  shift  scan_out[3]         4691.7      4555.4        5062.3     5033.7       met
u_chain1  smp_data            input   func   smp_data[3]         154.9       153.9         21.1       14.6         met
u_chain1  smp_valid           input   func   smp_valid           156.8       154.8         16.6       11.6         met
u_chain1  sts_saturated       output  func   sts_saturated       280.9       104.1         235.0      89.1         met
u_chain2  cfg_noise_first     input   func   cfg_noise_first[3]  437.7       155.2         135.6      16.7         met
u_chain2  cfg_noise_last      input   func   cfg_noise_last[6]   441.2       146.2         110.5      17.6         met
u_chain2  cfg_row_shift       input   func   cfg_row_shift[2]    443.4       151.9         129.7      16.8         met
u_chain2  nf_abort            input   func   nf_abort            401.4       175.4         108.9      11.4         met
u_chain2  nf_begin            output  func   nf_begin            447.5       139.7         114.2      76.8         met
u_chain2  nf_error            output  func   nf_error            415.8       100.7         121.7      94.5         met
u_chain2  nf_idle             output  func   nf_idle             491.4       177.6         76.6       57.2         met
u_chain2  nf_level            output  func   nf_level[18]        519.0       147.2         64.6       63.6         met
u_chain2  nf_level_valid      output  func   nf_level_valid      447.4       148.2         103.9      67.0         met
u_chain2  nf_ready            output  func   nf_ready            366.8       82.1          152.3      101.8        met
u_chain2  nf_start            input   func   nf_start            258.3       28.5          112.8      16.1         met
u_chain2  nf_threshold        input   func   nf_threshold[13]    439.7       170.7         130.6      12.5         met
u_chain2  nf_threshold_valid  input   func   nf_threshold_valid  245.9       9.5           116.8      17.5         met
u_chain2  row_data            output  func   row_data[4]         644.5       203.8         10.1       9.1          met
u_chain2  row_parity          output  func   row_parity          642.3       205.6         12.1       7.8          met
u_chain2  row_ready           input   func   row_ready           310.4       20.5          102.1      12.5         met
u_chain2  row_valid           output  func   row_valid           466.6       151.5         71.4       36.5         met
u_chain2  rst_n               input   func   rst_n               356.5       123.4         103.2      13.5         met
u_chain2  scan_en             input   func   scan_en             none        none          none       none         met
u_chain2  scan_in             input   shift  scan_in[0]          4577.9      4576.9        5140.3     20.7         met
u_chain2  scan_out            output  shift  scan_out[0]         4775.5      4576.9        5024.9     5023.9       met
u_chain2  smp_data            input   func   smp_data[1]         163.2       162.2         16.8       9.6          met
u_chain2  smp_valid           input   func   smp_valid           155.8       154.8         16.8       11.6         met
u_chain2  sts_saturated       output  func   sts_saturated       445.3       104.1         127.8      89.1         met
u_chain3  cfg_noise_first     input   func   cfg_noise_first[1]  251.9       146.2         256.2      19.2         met
u_chain3  cfg_noise_last      input   func   cfg_noise_last[1]   288.7       169.3         240.9      11.8         met
u_chain3  cfg_row_shift       input   func   cfg_row_shift[0]    268.1       154.9         250.2      18.3         met
u_chain3  nf_abort            input   func   nf_abort            382.1       175.4         122.8      11.4         met
u_chain3  nf_begin            output  func   nf_begin            415.6       139.7         127.3      76.8         met
u_chain3  nf_error            output  func   nf_error            384.3       100.7         149.4      94.5         met
u_chain3  nf_idle             output  func   nf_idle             459.4       177.6         105.9      57.2         met
u_chain3  nf_level            output  func   nf_level[28]        536.3       160.2         64.4       63.4         met
u_chain3  nf_level_valid      output  func   nf_level_valid      441.4       148.2         117.4      67.0         met
u_chain3  nf_ready            output  func   nf_ready            372.5       82.1          152.7      101.8        met
u_chain3  nf_start            input   func   nf_start            247.8       28.5          122.0      16.1         met
u_chain3  nf_threshold        input   func   nf_threshold[1]     433.8       163.9         129.2      17.0         met
u_chain3  nf_threshold_valid  input   func   nf_threshold_valid  246.5       9.5           115.8      17.5         met
u_chain3  row_data            output  func   row_data[0]         647.3       208.4         4.3        3.3          met
u_chain3  row_parity          output  func   row_parity          639.5       205.6         12.3       7.8          met
u_chain3  row_ready           input   func   row_ready           157.7       20.5          168.3      12.5         met
u_chain3  row_valid           output  func   row_valid           550.2       151.5         37.5       36.5         met
u_chain3  rst_n               input   func   rst_n               190.2       123.4         204.4      13.5         met
u_chain3  scan_en             input   func   scan_en             none        none          none       none         met
u_chain3  scan_in             input   shift  scan_in[0]          4693.8      4576.9        5067.4     20.7         met
u_chain3  scan_out            output  shift  scan_out[0]         4577.9      4576.9        5140.3     5023.9       met
u_chain3  smp_data            input   func   smp_data[0]         157.7       156.7         19.3       13.2         met
u_chain3  smp_valid           input   func   smp_valid           158.2       154.8         15.5       11.6         met
u_chain3  sts_saturated       output  func   sts_saturated       302.4       104.1         219.5      89.1         met
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
