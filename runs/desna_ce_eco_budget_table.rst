Partition port budgets
======================

For every port of each ``ce_chain`` instance, the table gives the slack in the flat block next to the slack
of the partition timed alone against its own constraints of the same mode, which is the budgeted slack.
Setup is taken at the slow corner and hold at the fast one, in ps. Each row gives the bit of the port with
the least margin, and desna_ce_eco_budget_table.csv lists every bit. A port meets its budget when the flat slack is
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
desna_ce_eco_budget_table.inputs).

This page, desna_ce_eco_budget_table.csv and desna_ce_eco_budget_table.inputs are written by scripts/flat_timing.tcl (make flat-timing).

The flat block was read from build/desna_ce_eco/final.v and build/ce_chain/final.v, with the parasitics
build/desna_ce_eco/final.spef and build/ce_chain/final.spef ({corner} is SS or FF).

========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
instance  port                dir     mode   bit                 setup flat  setup budget  hold flat  hold budget  result
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
u_chain0  cfg_noise_first     input   func   cfg_noise_first[4]  413.1       157.9         148.4      13.3         met
u_chain0  cfg_noise_last      input   func   cfg_noise_last[6]   400.3       139.2         132.6      19.9         met
u_chain0  cfg_row_shift       input   func   cfg_row_shift[1]    436.6       171.1         142.0      11.5         met
u_chain0  nf_abort            input   func   nf_abort            296.1       145.2         178.7      21.8         met
u_chain0  nf_begin            output  func   nf_begin            378.4       93.2          144.2      97.2         met
u_chain0  nf_error            output  func   nf_error            379.7       100.7         145.1      95.0         met
u_chain0  nf_idle             output  func   nf_idle             482.2       179.7         92.4       57.3         met
u_chain0  nf_level            output  func   nf_level[17]        529.5       147.8         69.4       48.4         met
u_chain0  nf_level_valid      output  func   nf_level_valid      435.3       149.1         113.5      64.9         met
u_chain0  nf_ready            output  func   nf_ready            377.6       84.4          145.8      101.3        met
u_chain0  nf_start            input   func   nf_start            227.9       24.2          125.9      16.5         met
u_chain0  nf_threshold        input   func   nf_threshold[13]    420.2       153.7         135.9      15.2         met
u_chain0  nf_threshold_valid  input   func   nf_threshold_valid  290.0       44.0          106.1      12.6         met
u_chain0  row_data            output  func   row_data[104]       566.5       127.9         40.5       14.7         met
u_chain0  row_parity          output  func   row_parity          546.0       104.7         54.3       31.2         met
u_chain0  row_ready           input   func   row_ready           178.4       26.0          183.9      17.9         met
u_chain0  row_valid           output  func   row_valid           529.1       157.4         48.6       15.8         met
u_chain0  rst_n               input   func   rst_n               327.0       127.0         124.6      12.9         met
u_chain0  scan_en             input   func   scan_en             none        none          none       none         met
u_chain0  scan_in             input   shift  scan_in[3]          9255.7      4491.3        49.1       21.7         met
u_chain0  scan_out            output  shift  scan_out[0]         4547.6      4507.0        5149.1     4997.3       met
u_chain0  smp_data            input   func   smp_data[8]         87.1        23.4          47.3       25.1         met
u_chain0  smp_valid           input   func   smp_valid           97.8        73.1          43.3       20.8         met
u_chain0  sts_saturated       output  func   sts_saturated       427.6       139.4         103.7      76.2         met
u_chain1  cfg_noise_first     input   func   cfg_noise_first[0]  248.0       150.7         259.9      17.1         met
u_chain1  cfg_noise_last      input   func   cfg_noise_last[5]   251.6       157.5         257.4      13.6         met
u_chain1  cfg_row_shift       input   func   cfg_row_shift[3]    292.0       170.7         236.7      12.9         met
u_chain1  nf_abort            input   func   nf_abort            359.4       145.2         131.2      21.8         met
u_chain1  nf_begin            output  func   nf_begin            394.3       93.2          149.1      97.2         met
u_chain1  nf_error            output  func   nf_error            371.0       100.7         162.3      95.0         met
u_chain1  nf_idle             output  func   nf_idle             492.9       179.7         92.4       57.3         met
u_chain1  nf_level            output  func   nf_level[17]        527.7       147.8         71.9       48.4         met
u_chain1  nf_level_valid      output  func   nf_level_valid      454.2       149.1         110.0      64.9         met
u_chain1  nf_ready            output  func   nf_ready            370.4       84.4          152.4      101.3        met
u_chain1  nf_start            input   func   nf_start            216.7       24.2          133.8      16.5         met
u_chain1  nf_threshold        input   func   nf_threshold[20]    422.6       150.3         125.9      16.6         met
u_chain1  nf_threshold_valid  input   func   nf_threshold_valid  293.9       44.0          101.8      12.6         met
u_chain1  row_data            output  func   row_data[72]        507.0       85.2          64.3       35.5         met
u_chain1  row_parity          output  func   row_parity          531.8       104.7         61.2       31.2         met
u_chain1  row_ready           input   func   row_ready           345.1       26.0          67.5       17.9         met
u_chain1  row_valid           output  func   row_valid           569.5       157.4         53.5       15.8         met
u_chain1  rst_n               input   func   rst_n               158.1       127.0         229.7      12.9         met
u_chain1  scan_en             input   func   scan_en             none        none          none       none         met
u_chain1  scan_in             input   shift  scan_in[0]          4547.6      4514.9        5149.1     19.0         met
u_chain1  scan_out            output  shift  scan_out[4]         4678.8      4510.2        5063.2     4999.6       met
u_chain1  smp_data            input   func   smp_data[4]         96.6        38.5          47.3       21.0         met
u_chain1  smp_valid           input   func   smp_valid           123.2       73.1          35.6       20.8         met
u_chain1  sts_saturated       output  func   sts_saturated       384.1       139.4         169.7      76.2         met
u_chain2  cfg_noise_first     input   func   cfg_noise_first[4]  413.9       157.9         147.8      13.3         met
u_chain2  cfg_noise_last      input   func   cfg_noise_last[6]   401.5       139.2         131.7      19.9         met
u_chain2  cfg_row_shift       input   func   cfg_row_shift[1]    437.5       171.1         141.3      11.5         met
u_chain2  nf_abort            input   func   nf_abort            302.5       145.2         173.5      21.8         met
u_chain2  nf_begin            output  func   nf_begin            383.9       93.2          148.5      97.2         met
u_chain2  nf_error            output  func   nf_error            375.8       100.7         147.4      95.0         met
u_chain2  nf_idle             output  func   nf_idle             453.0       179.7         109.9      57.3         met
u_chain2  nf_level            output  func   nf_level[21]        541.3       154.7         57.1       42.4         met
u_chain2  nf_level_valid      output  func   nf_level_valid      405.5       149.1         121.4      64.9         met
u_chain2  nf_ready            output  func   nf_ready            355.2       84.4          161.1      101.3        met
u_chain2  nf_start            input   func   nf_start            230.0       24.2          124.2      16.5         met
u_chain2  nf_threshold        input   func   nf_threshold[13]    424.0       153.7         133.0      15.2         met
u_chain2  nf_threshold_valid  input   func   nf_threshold_valid  291.6       44.0          104.7      12.6         met
u_chain2  row_data            output  func   row_data[119]       565.0       125.0         43.6       17.7         met
u_chain2  row_parity          output  func   row_parity          538.2       104.7         58.8       31.2         met
u_chain2  row_ready           input   func   row_ready           351.0       26.0          67.3       17.9         met
u_chain2  row_valid           output  func   row_valid           530.4       157.4         48.7       15.8         met
u_chain2  rst_n               input   func   rst_n               330.0       127.0         121.9      12.9         met
u_chain2  scan_en             input   func   scan_en             none        none          none       none         met
u_chain2  scan_in             input   shift  scan_in[6]          4520.1      4491.6        5158.4     23.5         met
u_chain2  scan_out            output  shift  scan_out[6]         4791.5      4506.9        5012.4     4998.7       met
u_chain2  smp_data            input   func   smp_data[4]         103.9       38.5          42.0       21.0         met
u_chain2  smp_valid           input   func   smp_valid           95.0        73.1          44.3       20.8         met
u_chain2  sts_saturated       output  func   sts_saturated       472.1       139.4         93.2       76.2         met
u_chain3  cfg_noise_first     input   func   cfg_noise_first[0]  251.2       150.7         257.6      17.1         met
u_chain3  cfg_noise_last      input   func   cfg_noise_last[5]   254.7       157.5         255.2      13.6         met
u_chain3  cfg_row_shift       input   func   cfg_row_shift[3]    295.0       170.7         234.5      12.9         met
u_chain3  nf_abort            input   func   nf_abort            364.1       145.2         127.6      21.8         met
u_chain3  nf_begin            output  func   nf_begin            361.1       93.2          156.9      97.2         met
u_chain3  nf_error            output  func   nf_error            380.1       100.7         157.3      95.0         met
u_chain3  nf_idle             output  func   nf_idle             464.1       179.7         114.1      57.3         met
u_chain3  nf_level            output  func   nf_level[21]        522.5       154.7         71.7       42.4         met
u_chain3  nf_level_valid      output  func   nf_level_valid      468.7       149.1         90.4       64.9         met
u_chain3  nf_ready            output  func   nf_ready            386.1       84.4          142.0      101.3        met
u_chain3  nf_start            input   func   nf_start            221.5       24.2          130.0      16.5         met
u_chain3  nf_threshold        input   func   nf_threshold[20]    427.3       150.3         122.4      16.6         met
u_chain3  nf_threshold_valid  input   func   nf_threshold_valid  298.4       44.0          98.2       12.6         met
u_chain3  row_data            output  func   row_data[20]        530.3       110.1         52.9       22.3         met
u_chain3  row_parity          output  func   row_parity          527.6       104.7         56.3       31.2         met
u_chain3  row_ready           input   func   row_ready           245.9       26.0          138.2      17.9         met
u_chain3  row_valid           output  func   row_valid           527.2       157.4         55.4       15.8         met
u_chain3  rst_n               input   func   rst_n               166.1       127.0         223.9      12.9         met
u_chain3  scan_en             input   func   scan_en             none        none          none       none         met
u_chain3  scan_in             input   shift  scan_in[2]          4683.0      4514.5        5067.5     14.5         met
u_chain3  scan_out            output  shift  scan_out[6]         4520.1      4506.9        5158.4     4998.7       met
u_chain3  smp_data            input   func   smp_data[9]         93.0        30.2          45.1       22.1         met
u_chain3  smp_valid           input   func   smp_valid           128.0       73.1          32.1       20.8         met
u_chain3  sts_saturated       output  func   sts_saturated       364.0       139.4         187.9      76.2         met
========  ==================  ======  =====  ==================  ==========  ============  =========  ===========  ======
