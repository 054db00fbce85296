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
u_chain0  cfg_noise_first     input   cfg_noise_first[5]  503.6       162.5         -6.8       36.3         missed
u_chain0  cfg_noise_last      input   cfg_noise_last[3]   497.5       157.9         -0.8       41.4         missed
u_chain0  cfg_row_shift       input   cfg_row_shift[2]    467.7       135.9         1.7        43.1         missed
u_chain0  nf_abort            input   nf_abort            492.2       188.0         -1.7       23.9         missed
u_chain0  nf_begin            output  nf_begin            529.6       201.2         116.1      43.8         met
u_chain0  nf_error            output  nf_error            513.7       210.5         114.3      40.4         met
u_chain0  nf_idle             output  nf_idle             592.9       210.4         -4.6       33.9         missed
u_chain0  nf_level            output  nf_level[17]        625.6       191.7         -21.6      47.9         missed
u_chain0  nf_level_valid      output  nf_level_valid      647.7       261.6         -23.6      12.8         missed
u_chain0  nf_ready            output  nf_ready            462.5       184.2         149.6      52.9         met
u_chain0  nf_start            input   nf_start            234.4       3.5           82.5       34.6         met
u_chain0  nf_threshold        input   nf_threshold[15]    -63.8       158.6         466.1      40.1         missed
u_chain0  nf_threshold_valid  input   nf_threshold_valid  248.8       1.7           72.9       34.5         met
u_chain0  row_data            output  row_data[47]        630.9       194.4         -16.1      56.8         missed
u_chain0  row_parity          output  row_parity          632.1       204.0         -12.8      51.9         missed
u_chain0  row_ready           input   row_ready           283.6       10.5          138.9      27.6         met
u_chain0  row_valid           output  row_valid           597.3       218.2         -32.0      39.7         missed
u_chain0  rst_n               input   rst_n               137.1       -71.7         81.4       50.5         met
u_chain0  scan_en             input   scan_en             none        none          none       none         met
u_chain0  scan_in             input   scan_in[2]          19.8        42.3          132.3      13.8         missed
u_chain0  scan_out            output  scan_out[0]         104.1       18.4          498.1      450.0        met
u_chain0  smp_data            input   smp_data[17]        68.6        195.7         137.5      13.6         missed
u_chain0  smp_valid           input   smp_valid           32.9        161.9         133.4      11.1         missed
u_chain0  sts_saturated       output  sts_saturated       641.7       214.5         71.2       44.4         met
u_chain0  test_mode           input   test_mode           none        none          none       none         met
u_chain1  cfg_noise_first     input   cfg_noise_first[5]  501.0       162.5         -6.0       36.3         missed
u_chain1  cfg_noise_last      input   cfg_noise_last[3]   494.9       157.9         -0.0       41.4         missed
u_chain1  cfg_row_shift       input   cfg_row_shift[2]    465.1       135.9         2.5        43.1         missed
u_chain1  nf_abort            input   nf_abort            489.6       188.0         -0.9       23.9         missed
u_chain1  nf_begin            output  nf_begin            574.8       201.2         12.7       43.8         missed
u_chain1  nf_error            output  nf_error            603.7       210.5         2.5        40.4         missed
u_chain1  nf_idle             output  nf_idle             600.9       210.4         -8.3       33.9         missed
u_chain1  nf_level            output  nf_level[9]         635.9       202.6         -27.7      42.8         missed
u_chain1  nf_level_valid      output  nf_level_valid      648.9       261.6         -25.6      12.8         missed
u_chain1  nf_ready            output  nf_ready            573.7       184.2         17.2       52.9         missed
u_chain1  nf_start            input   nf_start            231.8       3.5           83.3       34.6         met
u_chain1  nf_threshold        input   nf_threshold[5]     463.2       161.7         103.4      37.1         met
u_chain1  nf_threshold_valid  input   nf_threshold_valid  246.2       1.7           73.7       34.5         met
u_chain1  row_data            output  row_data[26]        630.3       168.3         -46.5      65.3         missed
u_chain1  row_parity          output  row_parity          653.1       204.0         -47.3      51.9         missed
u_chain1  row_ready           input   row_ready           295.4       10.5          136.5      27.6         met
u_chain1  row_valid           output  row_valid           621.2       218.2         -41.7      39.7         missed
u_chain1  rst_n               input   rst_n               4.1         -71.7         223.8      50.5         met
u_chain1  scan_en             input   scan_en             none        none          none       none         met
u_chain1  scan_in             input   scan_in[7]          98.4        31.8          511.0      19.2         met
u_chain1  scan_out            output  scan_out[0]         106.4       18.4          498.8      450.0        met
u_chain1  smp_data            input   smp_data[10]        61.8        192.2         140.1      14.9         missed
u_chain1  smp_valid           input   smp_valid           32.1        161.9         133.4      11.1         missed
u_chain1  sts_saturated       output  sts_saturated       598.4       214.5         6.3        44.4         missed
u_chain1  test_mode           input   test_mode           none        none          none       none         met
u_chain2  cfg_noise_first     input   cfg_noise_first[5]  510.7       162.5         -10.6      36.3         missed
u_chain2  cfg_noise_last      input   cfg_noise_last[3]   504.6       157.9         -4.7       41.4         missed
u_chain2  cfg_row_shift       input   cfg_row_shift[2]    474.8       135.9         -2.1       43.1         missed
u_chain2  nf_abort            input   nf_abort            499.3       188.0         -5.6       23.9         missed
u_chain2  nf_begin            output  nf_begin            628.1       201.2         72.1       43.8         met
u_chain2  nf_error            output  nf_error            583.5       210.5         71.6       40.4         met
u_chain2  nf_idle             output  nf_idle             595.4       210.4         -6.7       33.9         missed
u_chain2  nf_level            output  nf_level[16]        608.5       185.0         -16.7      50.1         missed
u_chain2  nf_level_valid      output  nf_level_valid      656.2       261.6         -34.0      12.8         missed
u_chain2  nf_ready            output  nf_ready            557.7       184.2         83.7       52.9         met
u_chain2  nf_start            input   nf_start            241.5       3.5           78.7       34.6         met
u_chain2  nf_threshold        input   nf_threshold[15]    -56.7       158.6         462.5      40.1         missed
u_chain2  nf_threshold_valid  input   nf_threshold_valid  256.0       1.7           69.1       34.5         met
u_chain2  row_data            output  row_data[68]        628.5       196.0         -21.2      55.8         missed
u_chain2  row_parity          output  row_parity          613.9       204.0         4.4        51.9         missed
u_chain2  row_ready           input   row_ready           208.4       10.5          161.5      27.6         met
u_chain2  row_valid           output  row_valid           585.3       218.2         -16.9      39.7         missed
u_chain2  rst_n               input   rst_n               144.3       -71.7         77.2       50.5         met
u_chain2  scan_en             input   scan_en             none        none          none       none         met
u_chain2  scan_in             input   scan_in[7]          111.6       31.8          504.6      19.2         met
u_chain2  scan_out            output  scan_out[2]         215.3       18.9          432.6      448.0        missed
u_chain2  smp_data            input   smp_data[9]         74.8        195.9         134.0      13.3         missed
u_chain2  smp_valid           input   smp_valid           40.8        161.9         129.2      11.1         missed
u_chain2  sts_saturated       output  sts_saturated       646.9       214.5         72.1       44.4         met
u_chain2  test_mode           input   test_mode           none        none          none       none         met
u_chain3  cfg_noise_first     input   cfg_noise_first[5]  500.8       162.5         -4.7       36.3         missed
u_chain3  cfg_noise_last      input   cfg_noise_last[3]   494.7       157.9         1.3        41.4         missed
u_chain3  cfg_row_shift       input   cfg_row_shift[2]    464.9       135.9         3.8        43.1         missed
u_chain3  nf_abort            input   nf_abort            489.4       188.0         0.4        23.9         missed
u_chain3  nf_begin            output  nf_begin            418.1       201.2         181.1      43.8         met
u_chain3  nf_error            output  nf_error            586.4       210.5         4.5        40.4         missed
u_chain3  nf_idle             output  nf_idle             602.4       210.4         -8.7       33.9         missed
u_chain3  nf_level            output  nf_level[21]        632.5       190.1         -32.3      47.9         missed
u_chain3  nf_level_valid      output  nf_level_valid      652.4       261.6         -27.4      12.8         missed
u_chain3  nf_ready            output  nf_ready            432.5       184.2         163.5      52.9         met
u_chain3  nf_start            input   nf_start            231.6       3.5           84.6       34.6         met
u_chain3  nf_threshold        input   nf_threshold[5]     463.0       161.7         104.5      37.1         met
u_chain3  nf_threshold_valid  input   nf_threshold_valid  246.0       1.7           75.0       34.5         met
u_chain3  row_data            output  row_data[86]        665.3       200.3         -61.8      53.9         missed
u_chain3  row_parity          output  row_parity          649.9       204.0         -44.2      51.9         missed
u_chain3  row_ready           input   row_ready           306.5       10.5          134.7      27.6         met
u_chain3  row_valid           output  row_valid           623.7       218.2         -43.2      39.7         missed
u_chain3  rst_n               input   rst_n               3.9         -71.7         224.9      50.5         met
u_chain3  scan_en             input   scan_en             none        none          none       none         met
u_chain3  scan_in             input   scan_in[7]          100.6       31.8          511.7      19.2         met
u_chain3  scan_out            output  scan_out[0]         117.4       18.4          491.7      450.0        met
u_chain3  smp_data            input   smp_data[19]        65.6        196.0         139.6      13.3         missed
u_chain3  smp_valid           input   smp_valid           31.6        161.9         134.8      11.1         missed
u_chain3  sts_saturated       output  sts_saturated       599.5       214.5         7.8        44.4         missed
u_chain3  test_mode           input   test_mode           none        none          none       none         met
========  ==================  ======  ==================  ==========  ============  =========  ===========  ======
