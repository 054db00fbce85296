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
u_chain0  cfg_noise_first     input   func   cfg_noise_first[1]  432.3       163.3         140.6      11.9         met
u_chain0  cfg_noise_last      input   func   cfg_noise_last[6]   419.8       135.5         130.4      21.9         met
u_chain0  cfg_row_shift       input   func   cfg_row_shift[0]    422.9       148.9         146.2      22.7         met
u_chain0  nf_abort            input   func   nf_abort            334.8       149.5         165.0      22.8         met
u_chain0  nf_begin            output  func   nf_begin            411.6       115.8         126.5      86.8         met
u_chain0  nf_error            output  func   nf_error            455.2       124.4         103.6      80.4         met
u_chain0  nf_idle             output  func   nf_idle             503.2       192.5         80.3       49.1         met
u_chain0  nf_level            output  func   nf_level[7]         538.8       152.0         56.2       42.2         met
u_chain0  nf_level_valid      output  func   nf_level_valid      454.7       147.3         110.4      66.7         met
u_chain0  nf_ready            output  func   nf_ready            405.7       76.4          133.9      107.0        met
u_chain0  nf_start            input   func   nf_start            253.1       14.4          113.7      16.2         met
u_chain0  nf_threshold        input   func   nf_threshold[11]    398.9       139.8         134.5      20.9         met
u_chain0  nf_threshold_valid  input   func   nf_threshold_valid  242.2       10.2          121.9      23.7         met
u_chain0  row_data            output  func   row_data[110]       577.4       130.5         35.8       16.2         met
u_chain0  row_parity          output  func   row_parity          574.8       129.4         39.1       21.9         met
u_chain0  row_ready           input   func   row_ready           179.6       22.2          188.6      13.2         met
u_chain0  row_valid           output  func   row_valid           528.7       156.1         50.2       16.3         met
u_chain0  rst_n               input   func   rst_n               205.8       100.0         172.1      13.3         met
u_chain0  scan_en             input   func   scan_en             none        none          none       none         met
u_chain0  scan_in             input   shift  scan_in[6]          9294.5      4518.8        36.5       18.9         met
u_chain0  scan_out            output  shift  scan_out[3]         4538.5      4509.0        5148.6     4995.1       met
u_chain0  smp_data            input   func   smp_data[0]         106.8       44.4          39.7       15.8         met
u_chain0  smp_valid           input   func   smp_valid           121.8       68.2          34.7       22.0         met
u_chain0  sts_saturated       output  func   sts_saturated       398.3       75.7          128.8      99.7         met
u_chain1  cfg_noise_first     input   func   cfg_noise_first[4]  266.9       163.9         247.2      11.8         met
u_chain1  cfg_noise_last      input   func   cfg_noise_last[4]   286.0       157.7         236.3      14.4         met
u_chain1  cfg_row_shift       input   func   cfg_row_shift[1]    287.9       171.0         243.1      13.9         met
u_chain1  nf_abort            input   func   nf_abort            348.7       149.5         154.0      22.8         met
u_chain1  nf_begin            output  func   nf_begin            390.1       115.8         157.2      86.8         met
u_chain1  nf_error            output  func   nf_error            443.8       124.4         117.2      80.4         met
u_chain1  nf_idle             output  func   nf_idle             501.5       192.5         94.4       49.1         met
u_chain1  nf_level            output  func   nf_level[23]        517.9       130.0         69.2       55.8         met
u_chain1  nf_level_valid      output  func   nf_level_valid      473.2       147.3         98.1       66.7         met
u_chain1  nf_ready            output  func   nf_ready            409.6       76.4          138.9      107.0        met
u_chain1  nf_start            input   func   nf_start            248.6       14.4          116.5      16.2         met
u_chain1  nf_threshold        input   func   nf_threshold[16]    434.8       150.2         118.9      13.8         met
u_chain1  nf_threshold_valid  input   func   nf_threshold_valid  224.9       10.2          133.9      23.7         met
u_chain1  row_data            output  func   row_data[69]        556.7       112.9         42.8       24.2         met
u_chain1  row_parity          output  func   row_parity          564.2       129.4         45.7       21.9         met
u_chain1  row_ready           input   func   row_ready           303.9       22.2          77.9       13.2         met
u_chain1  row_valid           output  func   row_valid           564.8       156.1         43.6       16.3         met
u_chain1  rst_n               input   func   rst_n               224.4       100.0         170.3      13.3         met
u_chain1  scan_en             input   func   scan_en             none        none          none       none         met
u_chain1  scan_in             input   shift  scan_in[7]          4553.4      4510.4        5148.6     13.5         met
u_chain1  scan_out            output  shift  scan_out[4]         4680.5      4504.1        5062.7     5003.0       met
u_chain1  smp_data            input   func   smp_data[6]         93.0        34.3          46.3       20.1         met
u_chain1  smp_valid           input   func   smp_valid           119.0       68.2          36.6       22.0         met
u_chain1  sts_saturated       output  func   sts_saturated       323.8       75.7          194.6      99.7         met
u_chain2  cfg_noise_first     input   func   cfg_noise_first[1]  428.1       163.3         143.8      11.9         met
u_chain2  cfg_noise_last      input   func   cfg_noise_last[6]   416.1       135.5         133.3      21.9         met
u_chain2  cfg_row_shift       input   func   cfg_row_shift[0]    418.7       148.9         149.4      22.7         met
u_chain2  nf_abort            input   func   nf_abort            331.4       149.5         167.9      22.8         met
u_chain2  nf_begin            output  func   nf_begin            442.3       115.8         116.4      86.8         met
u_chain2  nf_error            output  func   nf_error            457.5       124.4         108.0      80.4         met
u_chain2  nf_idle             output  func   nf_idle             493.4       192.5         82.8       49.1         met
u_chain2  nf_level            output  func   nf_level[13]        512.5       123.5         68.2       56.9         met
u_chain2  nf_level_valid      output  func   nf_level_valid      475.3       147.3         99.9       66.7         met
u_chain2  nf_ready            output  func   nf_ready            379.0       76.4          148.8      107.0        met
u_chain2  nf_start            input   func   nf_start            250.3       14.4          116.1      16.2         met
u_chain2  nf_threshold        input   func   nf_threshold[11]    394.8       139.8         137.7      20.9         met
u_chain2  nf_threshold_valid  input   func   nf_threshold_valid  239.6       10.2          124.1      23.7         met
u_chain2  row_data            output  func   row_data[47]        569.9       113.9         37.5       22.1         met
u_chain2  row_parity          output  func   row_parity          581.1       129.4         35.1       21.9         met
u_chain2  row_ready           input   func   row_ready           243.9       22.2          137.8      13.2         met
u_chain2  row_valid           output  func   row_valid           511.5       156.1         51.8       16.3         met
u_chain2  rst_n               input   func   rst_n               199.7       100.0         177.2      13.3         met
u_chain2  scan_en             input   func   scan_en             none        none          none       none         met
u_chain2  scan_in             input   shift  scan_in[2]          4537.6      4508.4        5161.3     18.7         met
u_chain2  scan_out            output  shift  scan_out[7]         4788.7      4505.6        5018.6     5002.2       met
u_chain2  smp_data            input   func   smp_data[0]         103.8       44.4          42.3       15.8         met
u_chain2  smp_valid           input   func   smp_valid           118.6       68.2          37.4       22.0         met
u_chain2  sts_saturated       output  func   sts_saturated       419.0       75.7          115.9      99.7         met
u_chain3  cfg_noise_first     input   func   cfg_noise_first[4]  270.9       163.9         244.9      11.8         met
u_chain3  cfg_noise_last      input   func   cfg_noise_last[4]   290.2       157.7         233.9      14.4         met
u_chain3  cfg_row_shift       input   func   cfg_row_shift[1]    292.1       171.0         240.6      13.9         met
u_chain3  nf_abort            input   func   nf_abort            353.8       149.5         150.5      22.8         met
u_chain3  nf_begin            output  func   nf_begin            450.0       115.8         102.4      86.8         met
u_chain3  nf_error            output  func   nf_error            442.8       124.4         105.1      80.4         met
u_chain3  nf_idle             output  func   nf_idle             506.0       192.5         79.1       49.1         met
u_chain3  nf_level            output  func   nf_level[4]         525.6       148.9         61.2       44.3         met
u_chain3  nf_level_valid      output  func   nf_level_valid      458.8       147.3         96.2       66.7         met
u_chain3  nf_ready            output  func   nf_ready            370.1       76.4          154.7      107.0        met
u_chain3  nf_start            input   func   nf_start            254.6       14.4          112.4      16.2         met
u_chain3  nf_threshold        input   func   nf_threshold[16]    439.7       150.2         115.9      13.8         met
u_chain3  nf_threshold_valid  input   func   nf_threshold_valid  230.3       10.2          130.1      23.7         met
u_chain3  row_data            output  func   row_data[21]        512.3       78.9          58.0       37.0         met
u_chain3  row_parity          output  func   row_parity          552.3       129.4         43.9       21.9         met
u_chain3  row_ready           input   func   row_ready           200.9       22.2          173.6      13.2         met
u_chain3  row_valid           output  func   row_valid           536.0       156.1         51.1       16.3         met
u_chain3  rst_n               input   func   rst_n               187.5       100.0         187.8      13.3         met
u_chain3  scan_en             input   func   scan_en             none        none          none       none         met
u_chain3  scan_in             input   shift  scan_in[2]          4675.4      4508.4        5070.4     18.7         met
u_chain3  scan_out            output  shift  scan_out[6]         4549.9      4515.1        5157.3     4996.4       met
u_chain3  smp_data            input   func   smp_data[0]         109.2       44.4          38.1       15.8         met
u_chain3  smp_valid           input   func   smp_valid           124.8       68.2          32.8       22.0         met
u_chain3  sts_saturated       output  func   sts_saturated       280.2       75.7          229.1      99.7         met
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
