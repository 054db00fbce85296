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
u_chain0  cfg_noise_first     input   cfg_noise_first[5]  410.1       171.0         147.4      11.2         met
u_chain0  cfg_noise_last      input   cfg_noise_last[1]   403.2       169.3         149.8      11.8         met
u_chain0  cfg_row_shift       input   cfg_row_shift[1]    277.2       152.6         244.4      19.4         met
u_chain0  nf_abort            input   nf_abort            375.8       175.4         145.0      11.4         met
u_chain0  nf_begin            output  nf_begin            454.7       139.7         67.6       76.8         missed
u_chain0  nf_error            output  nf_error            373.4       100.7         106.7      94.5         met
u_chain0  nf_idle             output  nf_idle             436.5       177.6         69.0       57.2         met
u_chain0  nf_level            output  nf_level[4]         500.3       152.2         26.5       67.5         missed
u_chain0  nf_level_valid      output  nf_level_valid      430.5       148.2         67.9       67.0         met
u_chain0  nf_ready            output  nf_ready            367.0       82.1          101.5      101.8        missed
u_chain0  nf_start            input   nf_start            234.1       28.5          134.8      16.1         met
u_chain0  nf_threshold        input   nf_threshold[12]    449.0       170.9         128.5      11.2         met
u_chain0  nf_threshold_valid  input   nf_threshold_valid  272.5       9.5           90.0       17.5         met
u_chain0  row_data            output  row_data[99]        571.5       173.8         13.7       57.4         missed
u_chain0  row_parity          output  row_parity          574.0       205.6         19.2       44.7         missed
u_chain0  row_ready           input   row_ready           132.1       20.5          211.7      12.5         met
u_chain0  row_valid           output  row_valid           485.7       151.5         44.7       64.1         missed
u_chain0  rst_n               input   rst_n               340.3       123.4         113.4      13.5         met
u_chain0  scan_en             input   scan_en             none        none          none       none         met
u_chain0  scan_in             input   scan_in[1]          122.4       52.8          37.1       15.1         met
u_chain0  scan_out            output  scan_out[2]         -91.2       7.3           617.7      463.1        missed
u_chain0  smp_data            input   smp_data[28]        135.5       184.5         24.7       11.6         missed
u_chain0  smp_valid           input   smp_valid           127.2       171.2         22.6       12.0         missed
u_chain0  sts_saturated       output  sts_saturated       435.3       104.1         98.4       89.1         met
u_chain1  cfg_noise_first     input   cfg_noise_first[0]  147.8       156.2         338.0      14.8         missed
u_chain1  cfg_noise_last      input   cfg_noise_last[4]   150.6       142.7         331.1      22.1         met
u_chain1  cfg_row_shift       input   cfg_row_shift[1]    129.8       152.6         349.3      19.4         missed
u_chain1  nf_abort            input   nf_abort            365.3       175.4         153.4      11.4         met
u_chain1  nf_begin            output  nf_begin            469.4       139.7         79.0       76.8         met
u_chain1  nf_error            output  nf_error            387.3       100.7         93.9       94.5         missed
u_chain1  nf_idle             output  nf_idle             473.2       177.6         51.6       57.2         missed
u_chain1  nf_level            output  nf_level[12]        454.5       134.9         53.5       74.3         missed
u_chain1  nf_level_valid      output  nf_level_valid      413.7       148.2         87.0       67.0         met
u_chain1  nf_ready            output  nf_ready            383.5       82.1          90.5       101.8        missed
u_chain1  nf_start            input   nf_start            211.2       28.5          155.4      16.1         met
u_chain1  nf_threshold        input   nf_threshold[26]    485.0       143.6         69.1       21.2         met
u_chain1  nf_threshold_valid  input   nf_threshold_valid  272.6       9.5           88.8       17.5         met
u_chain1  row_data            output  row_data[70]        629.8       199.3         -0.6       47.9         missed
u_chain1  row_parity          output  row_parity          612.3       205.6         20.4       44.7         missed
u_chain1  row_ready           input   row_ready           345.8       20.5          52.5       12.5         met
u_chain1  row_valid           output  row_valid           552.8       151.5         50.6       64.1         missed
u_chain1  rst_n               input   rst_n               140.5       123.4         228.5      13.5         met
u_chain1  scan_en             input   scan_en             none        none          none       none         met
u_chain1  scan_in             input   scan_in[6]          -80.1       55.7          610.1      17.6         missed
u_chain1  scan_out            output  scan_out[4]         103.5       13.4          487.2      460.0        met
u_chain1  smp_data            input   smp_data[28]        134.6       184.5         26.3       11.6         missed
u_chain1  smp_valid           input   smp_valid           127.1       171.2         23.8       12.0         missed
u_chain1  sts_saturated       output  sts_saturated       301.8       104.1         218.1      89.1         met
u_chain2  cfg_noise_first     input   cfg_noise_first[0]  295.8       156.2         233.0      14.8         met
u_chain2  cfg_noise_last      input   cfg_noise_last[1]   399.3       169.3         153.4      11.8         met
u_chain2  cfg_row_shift       input   cfg_row_shift[1]    279.3       152.6         243.6      19.4         met
u_chain2  nf_abort            input   nf_abort            373.4       175.4         147.8      11.4         met
u_chain2  nf_begin            output  nf_begin            475.5       139.7         65.2       76.8         missed
u_chain2  nf_error            output  nf_error            391.8       100.7         91.9       94.5         missed
u_chain2  nf_idle             output  nf_idle             446.4       177.6         62.5       57.2         met
u_chain2  nf_level            output  nf_level[8]         488.8       144.7         31.1       70.3         missed
u_chain2  nf_level_valid      output  nf_level_valid      434.9       148.2         62.4       67.0         missed
u_chain2  nf_ready            output  nf_ready            357.8       82.1          119.0      101.8        met
u_chain2  nf_start            input   nf_start            232.0       28.5          137.3      16.1         met
u_chain2  nf_threshold        input   nf_threshold[12]    448.0       170.9         129.7      11.2         met
u_chain2  nf_threshold_valid  input   nf_threshold_valid  270.1       9.5           92.8       17.5         met
u_chain2  row_data            output  row_data[18]        551.4       166.0         6.1        61.0         missed
u_chain2  row_parity          output  row_parity          544.2       205.6         11.4       44.7         missed
u_chain2  row_ready           input   row_ready           362.2       20.5          58.2       12.5         met
u_chain2  row_valid           output  row_valid           491.4       151.5         25.3       64.1         missed
u_chain2  rst_n               input   rst_n               338.4       123.4         116.0      13.5         met
u_chain2  scan_en             input   scan_en             none        none          none       none         met
u_chain2  scan_in             input   scan_in[1]          -89.1       52.8          624.8      15.1         missed
u_chain2  scan_out            output  scan_out[5]         207.3       12.1          436.9      460.7        missed
u_chain2  smp_data            input   smp_data[8]         136.8       186.2         24.7       10.4         missed
u_chain2  smp_valid           input   smp_valid           154.3       171.2         13.9       12.0         missed
u_chain2  sts_saturated       output  sts_saturated       459.5       104.1         88.1       89.1         missed
u_chain3  cfg_noise_first     input   cfg_noise_first[0]  150.5       156.2         336.1      14.8         missed
u_chain3  cfg_noise_last      input   cfg_noise_last[4]   153.1       142.7         329.3      22.1         met
u_chain3  cfg_row_shift       input   cfg_row_shift[1]    132.2       152.6         347.5      19.4         missed
u_chain3  nf_abort            input   nf_abort            369.1       175.4         150.5      11.4         met
u_chain3  nf_begin            output  nf_begin            405.2       139.7         87.4       76.8         met
u_chain3  nf_error            output  nf_error            384.8       100.7         96.4       94.5         met
u_chain3  nf_idle             output  nf_idle             460.9       177.6         58.6       57.2         met
u_chain3  nf_level            output  nf_level[17]        493.4       152.1         43.2       67.3         missed
u_chain3  nf_level_valid      output  nf_level_valid      407.4       148.2         92.0       67.0         met
u_chain3  nf_ready            output  nf_ready            347.3       82.1          112.5      101.8        met
u_chain3  nf_start            input   nf_start            214.9       28.5          152.6      16.1         met
u_chain3  nf_threshold        input   nf_threshold[26]    488.4       143.6         66.4       21.2         met
u_chain3  nf_threshold_valid  input   nf_threshold_valid  276.5       9.5           85.8       17.5         met
u_chain3  row_data            output  row_data[65]        616.1       203.1         6.5        46.0         missed
u_chain3  row_parity          output  row_parity          615.7       205.6         11.9       44.7         missed
u_chain3  row_ready           input   row_ready           207.3       20.5          145.4      12.5         met
u_chain3  row_valid           output  row_valid           546.7       151.5         48.0       64.1         missed
u_chain3  rst_n               input   rst_n               148.0       123.4         223.2      13.5         met
u_chain3  scan_en             input   scan_en             none        none          none       none         met
u_chain3  scan_in             input   scan_in[7]          80.4        30.3          496.7      17.1         met
u_chain3  scan_out            output  scan_out[2]         -108.1      7.3           631.2      463.1        missed
u_chain3  smp_data            input   smp_data[28]        136.4       184.5         24.2       11.6         missed
u_chain3  smp_valid           input   smp_valid           130.1       171.2         21.6       12.0         missed
u_chain3  sts_saturated       output  sts_saturated       280.4       104.1         233.0      89.1         met
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
