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
u_chain0  cfg_noise_first     input   cfg_noise_first[5]  418.3       171.0         153.1      11.2         met
u_chain0  cfg_noise_last      input   cfg_noise_last[6]   416.4       146.2         128.8      17.6         met
u_chain0  cfg_row_shift       input   cfg_row_shift[4]    391.1       153.6         153.2      15.8         met
u_chain0  nf_abort            input   nf_abort            375.1       175.4         117.2      11.4         met
u_chain0  nf_begin            output  nf_begin            458.1       139.7         105.7      76.8         met
u_chain0  nf_error            output  nf_error            361.4       100.7         153.8      94.5         met
u_chain0  nf_idle             output  nf_idle             471.9       177.6         103.3      57.2         met
u_chain0  nf_level            output  nf_level[17]        514.4       152.1         70.7       67.3         met
u_chain0  nf_level_valid      output  nf_level_valid      413.2       148.2         124.4      67.0         met
u_chain0  nf_ready            output  nf_ready            361.6       82.1          153.8      101.8        met
u_chain0  nf_start            input   nf_start            187.2       28.5          137.3      16.1         met
u_chain0  nf_threshold        input   nf_threshold[14]    385.0       148.1         149.5      21.6         met
u_chain0  nf_threshold_valid  input   nf_threshold_valid  178.9       9.5           126.6      17.5         met
u_chain0  row_data            output  row_data[96]        612.2       179.6         20.5       54.4         missed
u_chain0  row_parity          output  row_parity          635.1       205.6         17.1       44.7         missed
u_chain0  row_ready           input   row_ready           172.5       20.5          180.7      12.5         met
u_chain0  row_valid           output  row_valid           514.4       151.5         55.1       64.1         missed
u_chain0  rst_n               input   rst_n               367.7       123.4         100.6      13.5         met
u_chain0  scan_en             input   scan_en             none        none          none       none         met
u_chain0  scan_in             input   scan_in[6]          127.7       55.7          44.3       17.6         met
u_chain0  scan_out            output  scan_out[7]         -47.3       4.8           585.2      464.5        missed
u_chain0  smp_data            input   smp_data[22]        128.2       170.8         27.6       15.8         missed
u_chain0  smp_valid           input   smp_valid           136.6       171.2         20.9       12.0         missed
u_chain0  sts_saturated       output  sts_saturated       434.7       104.1         132.4      89.1         met
u_chain1  cfg_noise_first     input   cfg_noise_first[4]  231.0       151.9         287.2      18.3         met
u_chain1  cfg_noise_last      input   cfg_noise_last[4]   151.5       142.7         335.5      22.1         met
u_chain1  cfg_row_shift       input   cfg_row_shift[3]    206.1       154.5         298.3      15.6         met
u_chain1  nf_abort            input   nf_abort            354.3       175.4         134.1      11.4         met
u_chain1  nf_begin            output  nf_begin            429.0       139.7         135.0      76.8         met
u_chain1  nf_error            output  nf_error            381.6       100.7         156.8      94.5         met
u_chain1  nf_idle             output  nf_idle             451.0       177.6         120.9      57.2         met
u_chain1  nf_level            output  nf_level[0]         517.0       153.4         72.1       69.6         met
u_chain1  nf_level_valid      output  nf_level_valid      466.9       148.2         92.4       67.0         met
u_chain1  nf_ready            output  nf_ready            376.7       82.1          154.0      101.8        met
u_chain1  nf_start            input   nf_start            197.6       28.5          126.4      16.1         met
u_chain1  nf_threshold        input   nf_threshold[1]     469.8       163.9         113.7      17.0         met
u_chain1  nf_threshold_valid  input   nf_threshold_valid  197.7       9.5           107.3      17.5         met
u_chain1  row_data            output  row_data[12]        630.7       202.9         6.9        46.1         missed
u_chain1  row_parity          output  row_parity          620.1       205.6         26.0       44.7         missed
u_chain1  row_ready           input   row_ready           348.6       20.5          54.3       12.5         met
u_chain1  row_valid           output  row_valid           560.1       151.5         56.9       64.1         missed
u_chain1  rst_n               input   rst_n               155.7       123.4         224.4      13.5         met
u_chain1  scan_en             input   scan_en             none        none          none       none         met
u_chain1  scan_in             input   scan_in[7]          -47.3       30.3          585.2      17.1         missed
u_chain1  scan_out            output  scan_out[3]         108.8       11.6          495.5      460.9        met
u_chain1  smp_data            input   smp_data[8]         142.0       186.2         26.6       10.4         missed
u_chain1  smp_valid           input   smp_valid           158.6       171.2         15.1       12.0         missed
u_chain1  sts_saturated       output  sts_saturated       288.9       104.1         227.2      89.1         met
u_chain2  cfg_noise_first     input   cfg_noise_first[5]  410.0       171.0         159.4      11.2         met
u_chain2  cfg_noise_last      input   cfg_noise_last[6]   412.1       146.2         131.8      17.6         met
u_chain2  cfg_row_shift       input   cfg_row_shift[4]    386.6       153.6         156.5      15.8         met
u_chain2  nf_abort            input   nf_abort            372.0       175.4         119.3      11.4         met
u_chain2  nf_begin            output  nf_begin            440.6       139.7         120.3      76.8         met
u_chain2  nf_error            output  nf_error            383.7       100.7         146.0      94.5         met
u_chain2  nf_idle             output  nf_idle             460.5       177.6         99.9       57.2         met
u_chain2  nf_level            output  nf_level[20]        530.0       145.9         67.2       71.8         missed
u_chain2  nf_level_valid      output  nf_level_valid      426.4       148.2         112.8      67.0         met
u_chain2  nf_ready            output  nf_ready            365.5       82.1          164.9      101.8        met
u_chain2  nf_start            input   nf_start            183.8       28.5          139.8      16.1         met
u_chain2  nf_threshold        input   nf_threshold[14]    382.5       148.1         151.1      21.6         met
u_chain2  nf_threshold_valid  input   nf_threshold_valid  175.4       9.5           129.1      17.5         met
u_chain2  row_data            output  row_data[38]        625.5       195.1         18.2       48.9         missed
u_chain2  row_parity          output  row_parity          632.5       205.6         18.7       44.7         missed
u_chain2  row_ready           input   row_ready           340.7       20.5          61.6       12.5         met
u_chain2  row_valid           output  row_valid           502.9       151.5         58.7       64.1         missed
u_chain2  rst_n               input   rst_n               365.2       123.4         102.4      13.5         met
u_chain2  scan_en             input   scan_en             none        none          none       none         met
u_chain2  scan_in             input   scan_in[5]          -27.9       36.9          576.9      20.4         missed
u_chain2  scan_out            output  scan_out[3]         204.2       11.6          452.9      460.9        missed
u_chain2  smp_data            input   smp_data[35]        126.2       171.2         29.2       15.5         missed
u_chain2  smp_valid           input   smp_valid           132.3       171.2         23.9       12.0         missed
u_chain2  sts_saturated       output  sts_saturated       456.5       104.1         95.9       89.1         met
u_chain3  cfg_noise_first     input   cfg_noise_first[4]  225.0       151.9         291.6      18.3         met
u_chain3  cfg_noise_last      input   cfg_noise_last[4]   145.0       142.7         340.2      22.1         met
u_chain3  cfg_row_shift       input   cfg_row_shift[3]    199.3       154.5         303.3      15.6         met
u_chain3  nf_abort            input   nf_abort            349.1       175.4         138.3      11.4         met
u_chain3  nf_begin            output  nf_begin            434.4       139.7         128.8      76.8         met
u_chain3  nf_error            output  nf_error            432.9       100.7         122.9      94.5         met
u_chain3  nf_idle             output  nf_idle             461.2       177.6         113.9      57.2         met
u_chain3  nf_level            output  nf_level[20]        524.1       145.9         70.2       71.8         missed
u_chain3  nf_level_valid      output  nf_level_valid      443.5       148.2         115.1      67.0         met
u_chain3  nf_ready            output  nf_ready            363.4       82.1          161.2      101.8        met
u_chain3  nf_start            input   nf_start            192.1       28.5          130.8      16.1         met
u_chain3  nf_threshold        input   nf_threshold[1]     464.7       163.9         117.3      17.0         met
u_chain3  nf_threshold_valid  input   nf_threshold_valid  192.6       9.5           111.3      17.5         met
u_chain3  row_data            output  row_data[69]        633.8       194.3         7.6        49.6         missed
u_chain3  row_parity          output  row_parity          644.2       205.6         6.7        44.7         missed
u_chain3  row_ready           input   row_ready           288.9       20.5          120.3      12.5         met
u_chain3  row_valid           output  row_valid           551.0       151.5         43.3       64.1         missed
u_chain3  rst_n               input   rst_n               153.3       123.4         226.7      13.5         met
u_chain3  scan_en             input   scan_en             none        none          none       none         met
u_chain3  scan_in             input   scan_in[7]          77.9        30.3          504.2      17.1         met
u_chain3  scan_out            output  scan_out[2]         -32.8       7.3           574.6      463.1        missed
u_chain3  smp_data            input   smp_data[35]        143.1       171.2         27.9       15.5         missed
u_chain3  smp_valid           input   smp_valid           153.3       171.2         19.4       12.0         missed
u_chain3  sts_saturated       output  sts_saturated       291.0       104.1         227.6      89.1         met
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
