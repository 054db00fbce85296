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
before it leaves SI out. The shift constraints hold the scan flops' SE pins at 1 and leave ``scan_en`` free,
so that the clock gates pass the clock, and each shift session checks that every SI pin has a timed setup
and hold path.

The partition alone reads its per-pin budgets after each mode's constraints: constraints/ce_chain_budgets.sdc and constraints/ce_chain_shift_budgets.sdc
in the shift mode, the first of them in the functional one (scripts/derive_budgets.py; their hashes are in
budget_table.inputs).

This page, budget_table.csv and budget_table.inputs are written by scripts/flat_timing.tcl (make flat-timing).

The flat block was read from build/desna_ce/final.v and build/ce_chain/final.v, with the parasitics
build/desna_ce/final.spef and build/ce_chain/final.spef ({corner} is SS or FF).

========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
instance  port                dir     mode   bit                 setup flat  setup budget  hold flat  hold budget  result
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
u_chain0  cfg_noise_first     input   func   cfg_noise_first[4]  439.4       163.9         137.6      11.8         met
u_chain0  cfg_noise_last      input   func   cfg_noise_last[6]   420.2       135.5         121.1      21.9         met
u_chain0  cfg_row_shift       input   func   cfg_row_shift[1]    439.5       171.0         141.6      13.9         met
u_chain0  nf_abort            input   func   nf_abort            345.4       149.5         150.2      22.8         met
u_chain0  nf_begin            output  func   nf_begin            425.6       115.8         122.4      86.8         met
u_chain0  nf_error            output  func   nf_error            423.0       124.4         123.0      80.4         met
u_chain0  nf_idle             output  func   nf_idle             485.6       192.5         83.6       49.1         met
u_chain0  nf_level            output  func   nf_level[14]        532.5       145.9         63.0       48.8         met
u_chain0  nf_level_valid      output  func   nf_level_valid      439.2       147.3         110.8      66.7         met
u_chain0  nf_ready            output  func   nf_ready            399.6       76.4          131.7      107.0        met
u_chain0  nf_start            input   func   nf_start            224.9       14.4          111.5      16.2         met
u_chain0  nf_threshold        input   func   nf_threshold[9]     354.0       132.4         144.5      19.4         met
u_chain0  nf_threshold_valid  input   func   nf_threshold_valid  219.0       10.2          137.7      23.7         met
u_chain0  row_data            output  func   row_data[61]        564.7       115.5         35.8       18.3         met
u_chain0  row_parity          output  func   row_parity          542.8       129.4         54.9       21.9         met
u_chain0  row_ready           input   func   row_ready           86.1        22.2          249.0      13.2         met
u_chain0  row_valid           output  func   row_valid           539.2       156.1         41.9       16.3         met
u_chain0  rst_n               input   func   rst_n               276.5       100.0         138.7      13.3         met
u_chain0  scan_en             input   func   scan_en             none        none          none       none         met
u_chain0  scan_in             input   shift  scan_in[4]          9287.8      4509.5        31.7       13.3         met
u_chain0  scan_out            output  shift  scan_out[3]         4546.1      4509.0        5142.9     4995.1       met
u_chain0  smp_data            input   func   smp_data[0]         107.0       44.4          41.3       15.8         met
u_chain0  smp_valid           input   func   smp_valid           121.6       68.2          36.5       22.0         met
u_chain0  sts_saturated       output  func   sts_saturated       408.8       75.7          120.5      99.7         met
u_chain1  cfg_noise_first     input   func   cfg_noise_first[6]  267.4       159.7         249.0      14.0         met
u_chain1  cfg_noise_last      input   func   cfg_noise_last[3]   281.6       160.7         236.8      12.7         met
u_chain1  cfg_row_shift       input   func   cfg_row_shift[1]    299.0       171.0         234.6      13.9         met
u_chain1  nf_abort            input   func   nf_abort            367.1       149.5         145.2      22.8         met
u_chain1  nf_begin            output  func   nf_begin            410.6       115.8         127.9      86.8         met
u_chain1  nf_error            output  func   nf_error            428.1       124.4         131.0      80.4         met
u_chain1  nf_idle             output  func   nf_idle             514.8       192.5         77.7       49.1         met
u_chain1  nf_level            output  func   nf_level[2]         534.4       157.2         57.5       45.4         met
u_chain1  nf_level_valid      output  func   nf_level_valid      445.3       147.3         111.6      66.7         met
u_chain1  nf_ready            output  func   nf_ready            387.8       76.4          141.9      107.0        met
u_chain1  nf_start            input   func   nf_start            195.9       14.4          134.3      16.2         met
u_chain1  nf_threshold        input   func   nf_threshold[25]    367.3       132.3         129.0      21.1         met
u_chain1  nf_threshold_valid  input   func   nf_threshold_valid  222.4       10.2          134.3      23.7         met
u_chain1  row_data            output  func   row_data[68]        536.4       92.6          47.1       31.7         met
u_chain1  row_parity          output  func   row_parity          563.5       129.4         45.7       21.9         met
u_chain1  row_ready           input   func   row_ready           294.4       22.2          82.1       13.2         met
u_chain1  row_valid           output  func   row_valid           541.3       156.1         45.9       16.3         met
u_chain1  rst_n               input   func   rst_n               300.1       100.0         117.5      13.3         met
u_chain1  scan_en             input   func   scan_en             none        none          none       none         met
u_chain1  scan_in             input   shift  scan_in[4]          4549.1      4509.5        5144.4     13.3         met
u_chain1  scan_out            output  shift  scan_out[7]         4686.5      4505.6        5062.9     5002.2       met
u_chain1  smp_data            input   func   smp_data[45]        77.6        15.7          54.6       28.9         met
u_chain1  smp_valid           input   func   smp_valid           92.4        68.2          47.3       22.0         met
u_chain1  sts_saturated       output  func   sts_saturated       297.2       75.7          214.0      99.7         met
u_chain2  cfg_noise_first     input   func   cfg_noise_first[4]  438.0       163.9         138.6      11.8         met
u_chain2  cfg_noise_last      input   func   cfg_noise_last[6]   420.8       135.5         120.5      21.9         met
u_chain2  cfg_row_shift       input   func   cfg_row_shift[1]    439.8       171.0         141.4      13.9         met
u_chain2  nf_abort            input   func   nf_abort            345.5       149.5         149.8      22.8         met
u_chain2  nf_begin            output  func   nf_begin            430.3       115.8         124.9      86.8         met
u_chain2  nf_error            output  func   nf_error            440.7       124.4         110.9      80.4         met
u_chain2  nf_idle             output  func   nf_idle             493.6       192.5         84.4       49.1         met
u_chain2  nf_level            output  func   nf_level[15]        529.8       140.3         60.3       50.1         met
u_chain2  nf_level_valid      output  func   nf_level_valid      450.2       147.3         97.2       66.7         met
u_chain2  nf_ready            output  func   nf_ready            371.9       76.4          151.8      107.0        met
u_chain2  nf_start            input   func   nf_start            226.7       14.4          109.7      16.2         met
u_chain2  nf_threshold        input   func   nf_threshold[24]    352.9       119.8         147.4      25.5         met
u_chain2  nf_threshold_valid  input   func   nf_threshold_valid  220.5       10.2          136.1      23.7         met
u_chain2  row_data            output  func   row_data[104]       579.9       132.6         33.4       15.2         met
u_chain2  row_parity          output  func   row_parity          574.7       129.4         39.2       21.9         met
u_chain2  row_ready           input   func   row_ready           238.5       22.2          142.1      13.2         met
u_chain2  row_valid           output  func   row_valid           532.0       156.1         46.4       16.3         met
u_chain2  rst_n               input   func   rst_n               276.0       100.0         138.7      13.3         met
u_chain2  scan_en             input   func   scan_en             none        none          none       none         met
u_chain2  scan_in             input   shift  scan_in[5]          4542.3      4511.9        5154.3     14.9         met
u_chain2  scan_out            output  shift  scan_out[1]         4809.3      4512.6        5009.9     4995.0       met
u_chain2  smp_data            input   func   smp_data[0]         109.1       44.4          39.8       15.8         met
u_chain2  smp_valid           input   func   smp_valid           123.9       68.2          34.9       22.0         met
u_chain2  sts_saturated       output  func   sts_saturated       402.0       75.7          128.8      99.7         met
u_chain3  cfg_noise_first     input   func   cfg_noise_first[6]  269.4       159.7         247.9      14.0         met
u_chain3  cfg_noise_last      input   func   cfg_noise_last[3]   283.6       160.7         235.6      12.7         met
u_chain3  cfg_row_shift       input   func   cfg_row_shift[1]    301.3       171.0         233.1      13.9         met
u_chain3  nf_abort            input   func   nf_abort            369.1       149.5         143.9      22.8         met
u_chain3  nf_begin            output  func   nf_begin            417.8       115.8         125.5      86.8         met
u_chain3  nf_error            output  func   nf_error            411.6       124.4         129.7      80.4         met
u_chain3  nf_idle             output  func   nf_idle             511.6       192.5         74.7       49.1         met
u_chain3  nf_level            output  func   nf_level[3]         526.9       152.2         68.6       43.8         met
u_chain3  nf_level_valid      output  func   nf_level_valid      448.4       147.3         107.0      66.7         met
u_chain3  nf_ready            output  func   nf_ready            387.6       76.4          144.2      107.0        met
u_chain3  nf_start            input   func   nf_start            199.9       14.4          131.4      16.2         met
u_chain3  nf_threshold        input   func   nf_threshold[25]    371.0       132.3         126.5      21.1         met
u_chain3  nf_threshold_valid  input   func   nf_threshold_valid  225.9       10.2          131.7      23.7         met
u_chain3  row_data            output  func   row_data[6]         538.8       102.5         54.2       28.2         met
u_chain3  row_parity          output  func   row_parity          556.7       129.4         47.0       21.9         met
u_chain3  row_ready           input   func   row_ready           246.1       22.2          148.0      13.2         met
u_chain3  row_valid           output  func   row_valid           554.5       156.1         51.2       16.3         met
u_chain3  rst_n               input   func   rst_n               270.3       100.0         131.7      13.3         met
u_chain3  scan_en             input   func   scan_en             none        none          none       none         met
u_chain3  scan_in             input   shift  scan_in[2]          4673.2      4508.4        5071.6     18.7         met
u_chain3  scan_out            output  shift  scan_out[3]         4540.6      4509.0        5144.0     4995.1       met
u_chain3  smp_data            input   func   smp_data[0]         111.1       44.4          38.5       15.8         met
u_chain3  smp_valid           input   func   smp_valid           126.7       68.2          33.2       22.0         met
u_chain3  sts_saturated       output  func   sts_saturated       302.0       75.7          211.9      99.7         met
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
