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
u_chain0  cfg_noise_first     input   func   cfg_noise_first[4]  413.7       157.9         148.2      13.3         met
u_chain0  cfg_noise_last      input   func   cfg_noise_last[6]   401.0       139.2         132.4      19.9         met
u_chain0  cfg_row_shift       input   func   cfg_row_shift[1]    437.2       171.1         141.8      11.5         met
u_chain0  nf_abort            input   func   nf_abort            358.7       145.2         132.3      21.8         met
u_chain0  nf_begin            output  func   nf_begin            373.6       93.2          146.9      97.2         met
u_chain0  nf_error            output  func   nf_error            375.9       100.7         146.4      95.0         met
u_chain0  nf_idle             output  func   nf_idle             481.6       179.7         92.7       57.3         met
u_chain0  nf_level            output  func   nf_level[17]        522.2       147.8         74.1       48.4         met
u_chain0  nf_level_valid      output  func   nf_level_valid      435.2       149.1         113.5      64.9         met
u_chain0  nf_ready            output  func   nf_ready            377.6       84.4          145.8      101.3        met
u_chain0  nf_start            input   func   nf_start            227.9       24.2          125.9      16.5         met
u_chain0  nf_threshold        input   func   nf_threshold[1]     432.9       170.2         129.9      13.7         met
u_chain0  nf_threshold_valid  input   func   nf_threshold_valid  289.6       44.0          106.1      12.6         met
u_chain0  row_data            output  func   row_data[104]       566.5       127.9         40.5       14.7         met
u_chain0  row_parity          output  func   row_parity          546.0       104.7         54.3       31.2         met
u_chain0  row_ready           input   func   row_ready           178.4       26.0          183.9      17.9         met
u_chain0  row_valid           output  func   row_valid           529.1       157.4         48.6       15.8         met
u_chain0  rst_n               input   func   rst_n               327.0       127.0         124.6      12.9         met
u_chain0  scan_en             input   func   scan_en             none        none          none       none         met
u_chain0  scan_in             input   shift  scan_in[4]          9265.8      4503.7        43.3       15.0         met
u_chain0  scan_out            output  shift  scan_out[0]         4547.6      4507.0        5149.1     4997.3       met
u_chain0  smp_data            input   func   smp_data[8]         87.1        23.4          47.3       25.1         met
u_chain0  smp_valid           input   func   smp_valid           97.8        73.1          43.3       20.8         met
u_chain0  sts_saturated       output  func   sts_saturated       427.0       139.4         103.9      76.2         met
u_chain1  cfg_noise_first     input   func   cfg_noise_first[0]  248.2       150.7         259.8      17.1         met
u_chain1  cfg_noise_last      input   func   cfg_noise_last[5]   252.1       157.5         257.3      13.6         met
u_chain1  cfg_row_shift       input   func   cfg_row_shift[3]    292.0       170.7         236.7      12.9         met
u_chain1  nf_abort            input   func   nf_abort            359.4       145.2         131.2      21.8         met
u_chain1  nf_begin            output  func   nf_begin            394.3       93.2          149.1      97.2         met
u_chain1  nf_error            output  func   nf_error            371.0       100.7         162.3      95.0         met
u_chain1  nf_idle             output  func   nf_idle             492.8       179.7         92.4       57.3         met
u_chain1  nf_level            output  func   nf_level[17]        527.8       147.8         71.9       48.4         met
u_chain1  nf_level_valid      output  func   nf_level_valid      454.2       149.1         110.0      64.9         met
u_chain1  nf_ready            output  func   nf_ready            370.3       84.4          152.4      101.3        met
u_chain1  nf_start            input   func   nf_start            216.7       24.2          133.8      16.5         met
u_chain1  nf_threshold        input   func   nf_threshold[20]    422.5       150.3         126.0      16.6         met
u_chain1  nf_threshold_valid  input   func   nf_threshold_valid  293.5       44.0          101.8      12.6         met
u_chain1  row_data            output  func   row_data[72]        507.0       85.2          64.3       35.5         met
u_chain1  row_parity          output  func   row_parity          531.8       104.7         61.2       31.2         met
u_chain1  row_ready           input   func   row_ready           345.1       26.0          67.5       17.9         met
u_chain1  row_valid           output  func   row_valid           569.5       157.4         53.5       15.8         met
u_chain1  rst_n               input   func   rst_n               158.1       127.0         229.7      12.9         met
u_chain1  scan_en             input   func   scan_en             none        none          none       none         met
u_chain1  scan_in             input   shift  scan_in[0]          4547.6      4514.9        5149.1     19.0         met
u_chain1  scan_out            output  shift  scan_out[4]         4678.8      4510.2        5063.2     4999.6       met
u_chain1  smp_data            input   func   smp_data[4]         96.7        38.5          47.2       21.0         met
u_chain1  smp_valid           input   func   smp_valid           123.2       73.1          35.5       20.8         met
u_chain1  sts_saturated       output  func   sts_saturated       383.6       139.4         169.9      76.2         met
u_chain2  cfg_noise_first     input   func   cfg_noise_first[4]  414.2       157.9         147.7      13.3         met
u_chain2  cfg_noise_last      input   func   cfg_noise_last[6]   402.0       139.2         131.6      19.9         met
u_chain2  cfg_row_shift       input   func   cfg_row_shift[1]    437.9       171.1         141.2      11.5         met
u_chain2  nf_abort            input   func   nf_abort            360.0       145.2         131.1      21.8         met
u_chain2  nf_begin            output  func   nf_begin            383.0       93.2          148.1      97.2         met
u_chain2  nf_error            output  func   nf_error            372.9       100.7         148.5      95.0         met
u_chain2  nf_idle             output  func   nf_idle             453.4       179.7         109.6      57.3         met
u_chain2  nf_level            output  func   nf_level[21]        541.6       154.7         56.9       42.4         met
u_chain2  nf_level_valid      output  func   nf_level_valid      406.2       149.1         121.1      64.9         met
u_chain2  nf_ready            output  func   nf_ready            352.9       84.4          162.8      101.3        met
u_chain2  nf_start            input   func   nf_start            229.8       24.2          124.4      16.5         met
u_chain2  nf_threshold        input   func   nf_threshold[1]     432.5       170.2         130.4      13.7         met
u_chain2  nf_threshold_valid  input   func   nf_threshold_valid  291.0       44.0          104.9      12.6         met
u_chain2  row_data            output  func   row_data[11]        530.4       91.4          60.8       32.8         met
u_chain2  row_parity          output  func   row_parity          538.5       104.7         58.6       31.2         met
u_chain2  row_ready           input   func   row_ready           350.8       26.0          67.5       17.9         met
u_chain2  row_valid           output  func   row_valid           530.7       157.4         48.6       15.8         met
u_chain2  rst_n               input   func   rst_n               329.8       127.0         122.0      12.9         met
u_chain2  scan_en             input   func   scan_en             none        none          none       none         met
u_chain2  scan_in             input   shift  scan_in[6]          4521.4      4491.6        5157.5     23.5         met
u_chain2  scan_out            output  shift  scan_out[6]         4791.7      4506.9        5012.2     4998.7       met
u_chain2  smp_data            input   func   smp_data[4]         103.8       38.5          42.1       21.0         met
u_chain2  smp_valid           input   func   smp_valid           94.9        73.1          44.4       20.8         met
u_chain2  sts_saturated       output  func   sts_saturated       471.7       139.4         93.3       76.2         met
u_chain3  cfg_noise_first     input   func   cfg_noise_first[0]  251.4       150.7         257.5      17.1         met
u_chain3  cfg_noise_last      input   func   cfg_noise_last[5]   255.2       157.5         255.0      13.6         met
u_chain3  cfg_row_shift       input   func   cfg_row_shift[3]    295.0       170.7         234.5      12.9         met
u_chain3  nf_abort            input   func   nf_abort            364.1       145.2         127.6      21.8         met
u_chain3  nf_begin            output  func   nf_begin            361.3       93.2          156.9      97.2         met
u_chain3  nf_error            output  func   nf_error            380.1       100.7         157.3      95.0         met
u_chain3  nf_idle             output  func   nf_idle             464.1       179.7         114.1      57.3         met
u_chain3  nf_level            output  func   nf_level[21]        522.6       154.7         71.7       42.4         met
u_chain3  nf_level_valid      output  func   nf_level_valid      468.7       149.1         90.4       64.9         met
u_chain3  nf_ready            output  func   nf_ready            386.0       84.4          142.1      101.3        met
u_chain3  nf_start            input   func   nf_start            221.5       24.2          130.1      16.5         met
u_chain3  nf_threshold        input   func   nf_threshold[20]    427.2       150.3         122.4      16.6         met
u_chain3  nf_threshold_valid  input   func   nf_threshold_valid  298.0       44.0          98.3       12.6         met
u_chain3  row_data            output  func   row_data[20]        530.3       110.1         52.9       22.3         met
u_chain3  row_parity          output  func   row_parity          527.6       104.7         56.3       31.2         met
u_chain3  row_ready           input   func   row_ready           245.9       26.0          138.2      17.9         met
u_chain3  row_valid           output  func   row_valid           527.2       157.4         55.4       15.8         met
u_chain3  rst_n               input   func   rst_n               166.1       127.0         223.9      12.9         met
u_chain3  scan_en             input   func   scan_en             none        none          none       none         met
u_chain3  scan_in             input   shift  scan_in[2]          4683.0      4514.5        5067.5     14.5         met
u_chain3  scan_out            output  shift  scan_out[6]         4521.4      4506.9        5157.5     4998.7       met
u_chain3  smp_data            input   func   smp_data[9]         93.0        30.2          45.0       22.1         met
u_chain3  smp_valid           input   func   smp_valid           128.1       73.1          32.0       20.8         met
u_chain3  sts_saturated       output  func   sts_saturated       363.3       139.4         188.2      76.2         met
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
