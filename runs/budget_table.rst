Partition port budgets
======================

For every port of each ``ce_chain`` instance, the table gives the slack in the flat block next to the slack
of the partition timed alone against its own functional constraints, which is the budgeted slack. Setup
is taken at the slow corner and hold at the fast one, in ps. Each row gives the bit of the port with the
least margin, and budget_table.csv lists every bit. A port meets its budget when the flat slack is at
least the budgeted slack. "none" marks a port without a timed path.

This page and budget_table.csv are written by scripts/flat_timing.tcl (make flat-timing).

The flat block was read from build/desna_ce/final.v and build/ce_chain/final.v, with the parasitics
build/desna_ce/final.spef and build/ce_chain/final.spef ({corner} is SS or FF).

========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
instance  port                dir     bit                 setup flat  setup budget  hold flat  hold budget  result
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
u_chain0  cfg_noise_first     input   cfg_noise_first[3]  447.0       155.2         129.2      16.7         met
u_chain0  cfg_noise_last      input   cfg_noise_last[6]   453.3       146.2         103.0      17.6         met
u_chain0  cfg_row_shift       input   cfg_row_shift[2]    449.3       151.9         125.3      16.8         met
u_chain0  nf_abort            input   nf_abort            405.6       175.4         105.6      11.4         met
u_chain0  nf_begin            output  nf_begin            420.2       139.7         123.9      76.8         met
u_chain0  nf_error            output  nf_error            385.8       100.7         138.1      94.5         met
u_chain0  nf_idle             output  nf_idle             463.5       177.6         98.0       57.2         met
u_chain0  nf_level            output  nf_level[29]        532.7       145.9         63.7       71.3         missed
u_chain0  nf_level_valid      output  nf_level_valid      414.8       148.2         124.0      67.0         met
u_chain0  nf_ready            output  nf_ready            355.3       82.1          159.5      101.8        met
u_chain0  nf_start            input   nf_start            263.5       28.5          109.2      16.1         met
u_chain0  nf_threshold        input   nf_threshold[13]    430.2       170.7         135.5      12.5         met
u_chain0  nf_threshold_valid  input   nf_threshold_valid  251.1       9.5           113.1      17.5         met
u_chain0  row_data            output  row_data[96]        617.5       179.6         20.4       54.4         missed
u_chain0  row_parity          output  row_parity          643.2       205.6         13.5       44.7         missed
u_chain0  row_ready           input   row_ready           198.1       20.5          164.0      12.5         met
u_chain0  row_valid           output  row_valid           493.9       151.5         64.4       64.1         met
u_chain0  rst_n               input   rst_n               359.6       123.4         100.8      13.5         met
u_chain0  scan_en             input   scan_en             none        none          none       none         met
u_chain0  scan_in             input   scan_in[1]          73.1        52.8          76.0       15.1         met
u_chain0  scan_out            output  scan_out[2]         -12.0       7.3           560.6      463.1        missed
u_chain0  smp_data            input   smp_data[22]        153.3       170.8         21.4       15.8         missed
u_chain0  smp_valid           input   smp_valid           159.4       171.2         14.7       12.0         missed
u_chain0  sts_saturated       output  sts_saturated       441.7       104.1         128.5      89.1         met
u_chain1  cfg_noise_first     input   cfg_noise_first[1]  265.4       146.2         247.1      19.2         met
u_chain1  cfg_noise_last      input   cfg_noise_last[1]   304.9       169.3         229.8      11.8         met
u_chain1  cfg_row_shift       input   cfg_row_shift[0]    282.1       154.9         241.1      18.3         met
u_chain1  nf_abort            input   nf_abort            391.4       175.4         115.7      11.4         met
u_chain1  nf_begin            output  nf_begin            397.9       139.7         152.3      76.8         met
u_chain1  nf_error            output  nf_error            394.2       100.7         144.4      94.5         met
u_chain1  nf_idle             output  nf_idle             440.2       177.6         127.2      57.2         met
u_chain1  nf_level            output  nf_level[19]        515.3       142.3         72.4       70.7         met
u_chain1  nf_level_valid      output  nf_level_valid      476.3       148.2         89.0       67.0         met
u_chain1  nf_ready            output  nf_ready            362.3       82.1          165.4      101.8        met
u_chain1  nf_start            input   nf_start            262.5       28.5          111.6      16.1         met
u_chain1  nf_threshold        input   nf_threshold[14]    422.5       148.1         130.3      21.6         met
u_chain1  nf_threshold_valid  input   nf_threshold_valid  253.1       9.5           111.2      17.5         met
u_chain1  row_data            output  row_data[4]         624.6       203.8         15.8       45.5         missed
u_chain1  row_parity          output  row_parity          627.3       205.6         14.3       44.7         missed
u_chain1  row_ready           input   row_ready           374.1       20.5          45.0       12.5         met
u_chain1  row_valid           output  row_valid           566.4       151.5         65.7       64.1         met
u_chain1  rst_n               input   rst_n               193.3       123.4         201.8      13.5         met
u_chain1  scan_en             input   scan_en             none        none          none       none         met
u_chain1  scan_in             input   scan_in[1]          1.6         52.8          564.0      15.1         missed
u_chain1  scan_out            output  scan_out[3]         113.5       11.6          491.3      460.9        met
u_chain1  smp_data            input   smp_data[35]        156.0       171.2         19.5       15.5         missed
u_chain1  smp_valid           input   smp_valid           164.1       171.2         12.0       12.0         missed
u_chain1  sts_saturated       output  sts_saturated       298.0       104.1         223.6      89.1         met
u_chain2  cfg_noise_first     input   cfg_noise_first[3]  441.3       155.2         133.4      16.7         met
u_chain2  cfg_noise_last      input   cfg_noise_last[6]   448.7       146.2         106.5      17.6         met
u_chain2  cfg_row_shift       input   cfg_row_shift[2]    444.0       151.9         129.2      16.8         met
u_chain2  nf_abort            input   nf_abort            401.6       175.4         108.9      11.4         met
u_chain2  nf_begin            output  nf_begin            447.4       139.7         114.2      76.8         met
u_chain2  nf_error            output  nf_error            416.0       100.7         121.7      94.5         met
u_chain2  nf_idle             output  nf_idle             492.9       177.6         76.0       57.2         met
u_chain2  nf_level            output  nf_level[18]        519.0       147.2         64.6       69.2         missed
u_chain2  nf_level_valid      output  nf_level_valid      451.7       148.2         101.3      67.0         met
u_chain2  nf_ready            output  nf_ready            365.3       82.1          153.0      101.8        met
u_chain2  nf_start            input   nf_start            259.7       28.5          112.3      16.1         met
u_chain2  nf_threshold        input   nf_threshold[13]    425.8       170.7         138.7      12.5         met
u_chain2  nf_threshold_valid  input   nf_threshold_valid  247.0       9.5           116.4      17.5         met
u_chain2  row_data            output  row_data[47]        633.2       189.7         11.8       51.9         missed
u_chain2  row_parity          output  row_parity          642.3       205.6         12.1       44.7         missed
u_chain2  row_ready           input   row_ready           310.1       20.5          102.2      12.5         met
u_chain2  row_valid           output  row_valid           467.3       151.5         71.1       64.1         met
u_chain2  rst_n               input   rst_n               356.6       123.4         103.1      13.5         met
u_chain2  scan_en             input   scan_en             none        none          none       none         met
u_chain2  scan_in             input   scan_in[4]          -40.9       43.9          585.1      13.6         missed
u_chain2  scan_out            output  scan_out[2]         207.5       7.3           448.7      463.1        missed
u_chain2  smp_data            input   smp_data[15]        151.4       172.7         23.9       15.0         missed
u_chain2  smp_valid           input   smp_valid           155.2       171.2         18.3       12.0         missed
u_chain2  sts_saturated       output  sts_saturated       444.6       104.1         128.3      89.1         met
u_chain3  cfg_noise_first     input   cfg_noise_first[1]  262.3       146.2         249.1      19.2         met
u_chain3  cfg_noise_last      input   cfg_noise_last[1]   301.8       169.3         231.9      11.8         met
u_chain3  cfg_row_shift       input   cfg_row_shift[0]    279.0       154.9         243.2      18.3         met
u_chain3  nf_abort            input   nf_abort            389.7       175.4         116.8      11.4         met
u_chain3  nf_begin            output  nf_begin            414.5       139.7         128.1      76.8         met
u_chain3  nf_error            output  nf_error            389.1       100.7         146.1      94.5         met
u_chain3  nf_idle             output  nf_idle             448.5       177.6         112.7      57.2         met
u_chain3  nf_level            output  nf_level[25]        522.7       142.5         72.1       73.2         missed
u_chain3  nf_level_valid      output  nf_level_valid      436.7       148.2         120.4      67.0         met
u_chain3  nf_ready            output  nf_ready            365.2       82.1          157.4      101.8        met
u_chain3  nf_start            input   nf_start            261.0       28.5          112.5      16.1         met
u_chain3  nf_threshold        input   nf_threshold[14]    419.8       148.1         132.1      21.6         met
u_chain3  nf_threshold_valid  input   nf_threshold_valid  251.5       9.5           112.3      17.5         met
u_chain3  row_data            output  row_data[117]       635.0       201.5         8.4        45.4         missed
u_chain3  row_parity          output  row_parity          633.8       205.6         16.0       44.7         missed
u_chain3  row_ready           input   row_ready           162.1       20.5          165.2      12.5         met
u_chain3  row_valid           output  row_valid           544.6       151.5         41.2       64.1         missed
u_chain3  rst_n               input   rst_n               194.3       123.4         201.1      13.5         met
u_chain3  scan_en             input   scan_en             none        none          none       none         met
u_chain3  scan_in             input   scan_in[7]          83.1        30.3          499.7      17.1         met
u_chain3  scan_out            output  scan_out[2]         -55.0       7.3           590.2      463.1        missed
u_chain3  smp_data            input   smp_data[35]        154.4       171.2         20.6       15.5         missed
u_chain3  smp_valid           input   smp_valid           162.1       171.2         13.4       12.0         missed
u_chain3  sts_saturated       output  sts_saturated       308.5       104.1         216.2      89.1         met
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
