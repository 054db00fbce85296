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
u_chain0  cfg_noise_first     input   cfg_noise_first[6]  252.9       141.3         257.4      22.1         met
u_chain0  cfg_noise_last      input   cfg_noise_last[6]   396.7       146.2         141.3      17.6         met
u_chain0  cfg_row_shift       input   cfg_row_shift[1]    385.2       152.6         172.8      19.4         met
u_chain0  nf_abort            input   nf_abort            350.1       175.4         121.5      11.4         met
u_chain0  nf_begin            output  nf_begin            452.4       139.7         104.9      76.8         met
u_chain0  nf_error            output  nf_error            398.1       100.7         129.6      94.5         met
u_chain0  nf_idle             output  nf_idle             454.5       177.6         104.0      57.2         met
u_chain0  nf_level            output  nf_level[15]        532.6       154.2         58.8       66.2         missed
u_chain0  nf_level_valid      output  nf_level_valid      425.8       148.2         113.4      67.0         met
u_chain0  nf_ready            output  nf_ready            377.8       82.1          142.2      101.8        met
u_chain0  nf_start            input   nf_start            188.5       28.5          139.7      16.1         met
u_chain0  nf_threshold        input   nf_threshold[1]     384.7       163.9         156.1      17.0         met
u_chain0  nf_threshold_valid  input   nf_threshold_valid  184.3       9.5           115.8      17.5         met
u_chain0  row_data            output  row_data[8]         631.3       187.8         4.2        52.4         missed
u_chain0  row_parity          output  row_parity          647.0       205.6         -1.5       44.7         missed
u_chain0  row_ready           input   row_ready           146.2       20.5          197.9      12.5         met
u_chain0  row_valid           output  row_valid           524.4       151.5         40.1       64.1         missed
u_chain0  rst_n               input   rst_n               376.0       123.4         96.9       13.5         met
u_chain0  scan_en             input   scan_en             none        none          none       none         met
u_chain0  scan_in             input   scan_in[7]          54.7        30.3          74.1       17.1         met
u_chain0  scan_out            output  scan_out[2]         -31.4       7.3           573.2      463.1        missed
u_chain0  smp_data            input   smp_data[28]        125.2       184.5         33.5       11.6         missed
u_chain0  smp_valid           input   smp_valid           120.1       171.2         30.3       12.0         missed
u_chain0  sts_saturated       output  sts_saturated       431.1       104.1         131.3      89.1         met
u_chain1  cfg_noise_first     input   cfg_noise_first[6]  157.5       141.3         325.3      22.1         met
u_chain1  cfg_noise_last      input   cfg_noise_last[4]   154.5       142.7         332.1      22.1         met
u_chain1  cfg_row_shift       input   cfg_row_shift[2]    217.7       151.9         286.3      16.8         met
u_chain1  nf_abort            input   nf_abort            342.9       175.4         129.1      11.4         met
u_chain1  nf_begin            output  nf_begin            390.1       139.7         158.4      76.8         met
u_chain1  nf_error            output  nf_error            358.6       100.7         168.6      94.5         met
u_chain1  nf_idle             output  nf_idle             452.8       177.6         116.7      57.2         met
u_chain1  nf_level            output  nf_level[11]        468.3       102.2         87.1       87.6         missed
u_chain1  nf_level_valid      output  nf_level_valid      433.9       148.2         116.6      67.0         met
u_chain1  nf_ready            output  nf_ready            347.9       82.1          171.2      101.8        met
u_chain1  nf_start            input   nf_start            206.3       28.5          124.7      16.1         met
u_chain1  nf_threshold        input   nf_threshold[19]    442.0       149.1         114.5      18.7         met
u_chain1  nf_threshold_valid  input   nf_threshold_valid  195.3       9.5           106.6      17.5         met
u_chain1  row_data            output  row_data[74]        623.2       207.0         17.4       44.6         missed
u_chain1  row_parity          output  row_parity          616.1       205.6         25.6       44.7         missed
u_chain1  row_ready           input   row_ready           370.6       20.5          46.0       12.5         met
u_chain1  row_valid           output  row_valid           559.0       151.5         58.5       64.1         missed
u_chain1  rst_n               input   rst_n               164.4       123.4         218.6      13.5         met
u_chain1  scan_en             input   scan_en             none        none          none       none         met
u_chain1  scan_in             input   scan_in[1]          -5.6        52.8          568.5      15.1         missed
u_chain1  scan_out            output  scan_out[4]         108.5       13.4          486.8      460.0        met
u_chain1  smp_data            input   smp_data[15]        123.9       172.7         30.8       15.0         missed
u_chain1  smp_valid           input   smp_valid           130.2       171.2         23.2       12.0         missed
u_chain1  sts_saturated       output  sts_saturated       305.6       104.1         213.2      89.1         met
u_chain2  cfg_noise_first     input   cfg_noise_first[6]  268.8       141.3         246.1      22.1         met
u_chain2  cfg_noise_last      input   cfg_noise_last[6]   408.4       146.2         132.9      17.6         met
u_chain2  cfg_row_shift       input   cfg_row_shift[1]    396.6       152.6         164.7      19.4         met
u_chain2  nf_abort            input   nf_abort            362.8       175.4         111.7      11.4         met
u_chain2  nf_begin            output  nf_begin            426.8       139.7         127.8      76.8         met
u_chain2  nf_error            output  nf_error            398.9       100.7         135.5      94.5         met
u_chain2  nf_idle             output  nf_idle             465.1       177.6         98.2       57.2         met
u_chain2  nf_level            output  nf_level[27]        508.3       159.6         72.0       66.8         met
u_chain2  nf_level_valid      output  nf_level_valid      433.2       148.2         110.4      67.0         met
u_chain2  nf_ready            output  nf_ready            374.0       82.1          148.6      101.8        met
u_chain2  nf_start            input   nf_start            201.2       28.5          129.8      16.1         met
u_chain2  nf_threshold        input   nf_threshold[1]     403.0       163.9         142.0      17.0         met
u_chain2  nf_threshold_valid  input   nf_threshold_valid  197.3       9.5           105.6      17.5         met
u_chain2  row_data            output  row_data[22]        592.4       169.7         30.2       58.2         missed
u_chain2  row_parity          output  row_parity          627.7       205.6         19.9       44.7         missed
u_chain2  row_ready           input   row_ready           344.1       20.5          56.9       12.5         met
u_chain2  row_valid           output  row_valid           495.3       151.5         60.2       64.1         missed
u_chain2  rst_n               input   rst_n               389.5       123.4         86.5       13.5         met
u_chain2  scan_en             input   scan_en             none        none          none       none         met
u_chain2  scan_in             input   scan_in[6]          -43.6       55.7          585.0      17.6         missed
u_chain2  scan_out            output  scan_out[1]         190.8       15.2          463.9      458.5        met
u_chain2  smp_data            input   smp_data[28]        136.0       184.5         24.5       11.6         missed
u_chain2  smp_valid           input   smp_valid           133.5       171.2         21.0       12.0         missed
u_chain2  sts_saturated       output  sts_saturated       432.7       104.1         134.2      89.1         met
u_chain3  cfg_noise_first     input   cfg_noise_first[6]  160.3       141.3         323.4      22.1         met
u_chain3  cfg_noise_last      input   cfg_noise_last[4]   157.6       142.7         330.0      22.1         met
u_chain3  cfg_row_shift       input   cfg_row_shift[2]    220.7       151.9         284.3      16.8         met
u_chain3  nf_abort            input   nf_abort            347.0       175.4         126.1      11.4         met
u_chain3  nf_begin            output  nf_begin            409.4       139.7         143.1      76.8         met
u_chain3  nf_error            output  nf_error            381.3       100.7         155.4      94.5         met
u_chain3  nf_idle             output  nf_idle             453.6       177.6         106.0      57.2         met
u_chain3  nf_level            output  nf_level[22]        515.6       151.6         74.5       70.1         met
u_chain3  nf_level_valid      output  nf_level_valid      439.8       148.2         106.8      67.0         met
u_chain3  nf_ready            output  nf_ready            350.1       82.1          168.9      101.8        met
u_chain3  nf_start            input   nf_start            210.3       28.5          121.8      16.1         met
u_chain3  nf_threshold        input   nf_threshold[19]    446.7       149.1         111.0      18.7         met
u_chain3  nf_threshold_valid  input   nf_threshold_valid  200.1       9.5           102.9      17.5         met
u_chain3  row_data            output  row_data[73]        614.3       203.3         20.8       45.5         missed
u_chain3  row_parity          output  row_parity          615.2       205.6         25.2       44.7         missed
u_chain3  row_ready           input   row_ready           243.3       20.5          130.5      12.5         met
u_chain3  row_valid           output  row_valid           519.1       151.5         61.5       64.1         missed
u_chain3  rst_n               input   rst_n               174.2       123.4         211.8      13.5         met
u_chain3  scan_en             input   scan_en             none        none          none       none         met
u_chain3  scan_in             input   scan_in[2]          82.1        26.8          501.3      23.1         met
u_chain3  scan_out            output  scan_out[2]         -51.0       7.3           587.4      463.1        missed
u_chain3  smp_data            input   smp_data[35]        122.7       171.2         29.9       15.5         missed
u_chain3  smp_valid           input   smp_valid           136.4       171.2         19.9       12.0         missed
u_chain3  sts_saturated       output  sts_saturated       300.7       104.1         218.4      89.1         met
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
