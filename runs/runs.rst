Runs
====

One row for each run that decided something, newest last. Slack is the
sign-off command's where the stage is "sign-off", else the flow's own report
at SS (setup) and the worst corner (hold). Records of the runs are beside this
table.

============================= ========= ========== ========= ======== ========= ========== ========= ======== ========== ==========================
Run                           Commit    Stage      WNS (ps)  TNS (ns) Hold (ps) Overflow   DRC       Cells    Area (um2) Record
============================= ========= ========== ========= ======== ========= ========== ========= ======== ========== ==========================
slice synthesis, W = 32       7bb2641   synthesis  --        --       --        --         --        --       5,188      first_synthesis.rst
top synthesis                 273686a   synthesis  -161      --       --        --         --        --       8,237      first_synthesis.rst
slice synthesis, W = 16       580e5c8   synthesis  --        --       --        --         --        --       3,768      first_synthesis.rst
slice placement, W = 32       51ea511   placement  +55.1     0        -4.2      0          --        4,688    --         slice_place_w32.rst
top placement, trial views    7ce4d8e   placement  +43.8     0        +22.2     59 tracks  --        9,149    --         top_place_trial.rst
slice sign-off 1              e4fca8e   sign-off   +36.0     0        +14.3     0          0         3,212    --         mbr_slice_signoff_1.rst
slice grid for IR drop        60c347c   sign-off   +40.2*    0        +14.8*    0          0         3,212    --         mbr_slice_ir.rst
slice sign-off 2, pins on M3  9c0a3a1   sign-off   +35.1     0        +14.8     0          0         --       3,216      mbr_slice_signoff_2.rst
top sign-off 1                9c0a3a1   sign-off   +44.8     0        +12.8     0          0         53,968   --         mbr_top_signoff_1.rst
slice sign-off 3              1edb697   sign-off   +35.1     0        +14.8     0          0         --       3,216      signoff_3.rst
top sign-off 3                1edb697   sign-off   +37.7     0        +12.1     0          0         --       7,958      signoff_3.rst
flat timing, both levels      1edb697   sign-off   +13.2     0        +12.1     --         --        --       --         signoff_3.rst
own checks 1                  1edb697   own checks +13.2     0        +12.1     --         --        --       --         own_checks_1.rst
slice sign-off 4              84172ef   sign-off   +35.1     0        +14.8     0          0         --       3,216      signoff_4.rst
top sign-off 4                84172ef   sign-off   +37.7     0        +12.1     0          0         --       7,958      signoff_4.rst
own checks 2                  84172ef   own checks +13.2     0        +12.1     --         --        --       --         own_checks_2.rst
top, window 18, gated rows    c8473b8*  global rt  -659.8    -868.3   -195.9    15,657 tr  --        61,166   --         closure_1.rst
top, window 18, enables       c8473b8*  route      +45.2     0        +12.7     --         --        73,125   --         closure_1.rst
top, window 10                c8473b8   route      +35.4     0        +11.8     --         --        59,018   --         closure_1.rst
slice sign-off 5              0eba60e   sign-off   +35.1     0        +14.8     0          0         --       3,216      signoff_5.rst
top sign-off 5                0eba60e   sign-off   +52.9     0        +12.0     0          0         --       11,378     signoff_5.rst
own checks 3                  0eba60e   own checks +52.9     0        +12.0     --         --        --       --         signoff_5.rst
top sign-off 6                14fad22   sign-off   +52.9     0        +12.0     0          0         --       11,378     signoff_6.rst
slice sign-off 7              0932039   sign-off   +35.1     0        +14.8     0          0         --       3,216      signoff_7.rst
top sign-off 7                0932039   sign-off   +52.9     0        +12.0     0          0         --       11,378     signoff_7.rst
own checks 4                  0932039   own checks +52.9     0        +12.0     --         --        --       --         signoff_7.rst
slice release 1.0             7768c26   sign-off   +35.1     0        +14.8     0          0         21,899   3,216      release_1_0.rst
top release 1.0               7768c26   sign-off   +52.9     0        +12.0     0          0         74,732   11,378     release_1_0.rst
own checks 5                  7768c26   own checks +52.9     0        +12.0     --         --        --       --         release_1_0.rst
top by unit, release 1.0      f0810d4   synthesis  --        --       --        --         --        65,591   9,299      area_1.rst
top, first area pass          88854be   global rt  -4.2      --       -21.9     589        --        70,803   10,908     closure_2.rst
top, chains by clock gate     026b754   global rt  +18.2     0        +4.2      288        --        59,554   10,003     closure_2.rst
top, token flags              40c5272   global rt  +11.8     0        +7.1      692        --        58,731   9,898      closure_2.rst
top, park SRAMs stacked       da0a0d5*  global rt  +19.9     0        +5.6      115        --        57,596   9,800      closure_2.rst
top by unit, area passes      40c5272   synthesis  --        --       --        --         --        52,726   8,035      area_1.rst
top, density 0.52             244afcb   route      +38.0     0        +10.2     58         0         57,404   9,740      closure_2.rst
top sign-off 8                244afcb   sign-off   +49.4     0        +10.2     0          0         57,408   9,740      signoff_8.rst
slice release 1.1             3fcf289   sign-off   +35.1     0        +14.8     0          0         22,153   3,216      release_1_1.rst
top release 1.1               3fcf289   sign-off   +49.4     0        +10.2     0          0         57,408   9,740      release_1_1.rst
own checks 6                  3fcf289   own checks +49.4     0        +10.2     --         --        --       --         release_1_1.rst
ECO, first run                1837c95   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      eco_1.rst
mutant tests, both levels     2a32e38   mutants    --        --       --        --         --        --       --         mutant_tests_1.rst
hand-off parasitics           b111fb8   hand-off   --        --       --        --         --        --       --         handoff_spef_1.rst
slice release 1.2             b552f9c   sign-off   +35.1     0        +14.8     0          0         22,153   3,216      release_1_2.rst
top of 1.1, release 1.2       b552f9c   sign-off   +49.4     0        +10.2     0          0         57,408   9,740      release_1_2.rst
ECO'd top, release 1.2        b552f9c   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      release_1_2.rst
own checks 7                  b552f9c   own checks +49.4     0        +10.2     --         --        --       --         release_1_2.rst
ECO 1.3, tie-high net         a8ee3e4   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      eco_2.rst
ECO 1.3, AND inputs           1365723   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      eco_2.rst
CI dry run                    d7a709d   CI         --        --       --        --         --        --       --         ci_1.rst
CI dry run, alone             b7b79e5   CI         --        --       --        --         --        --       --         ci_1.rst
slice release 1.3             68a481c   sign-off   +35.1     0        +14.8     0          0         22,153   3,216      release_1_3.rst
top of 1.1, release 1.3       68a481c   sign-off   +49.4     0        +10.2     0          0         57,408   9,740      release_1_3.rst
top of 1.2, release 1.3       68a481c   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      release_1_3.rst
top of 1.3, release 1.3       68a481c   sign-off   +49.4     0        +10.2     --         0         57,427   9,742      release_1_3.rst
own checks 8                  68a481c   own checks +49.4     0        +10.2     --         --        --       --         release_1_3.rst
bench at 1.0 ns, top          a2db9d9   bench      --        --       --        --         --        --       --         grade_1ghz_1.rst
slice 1.0 GHz, pins anew      a2db9d9   route      +19.9     0        +14.5     1          0         21,797   3,211      grade_1ghz_1.rst
top 1.0 GHz, first settings   a2db9d9   global rt  -44.8     -5.65    --        --         --        60,941   10,073     grade_1ghz_1.rst
top 1.0 GHz, pins anew        903ce9e*  route      +13.6     0        +12.2     97         0         58,730   9,901      grade_1ghz_1.rst
slice 1.0 GHz, pins copied    903ce9e   route      +32.8     0        +10.6     5          0         21,639   3,187      grade_1ghz_1.rst
top 1.0 GHz, pins copied      903ce9e   route      +6.4      0        +12.0     142        0         59,359   9,962      grade_1ghz_1.rst
slice sign-off, 1.0 GHz       b5f2e1d   sign-off   +41.0     0        +8.6      --         0         21,893   3,198      grade_1ghz_1.rst
top sign-off, 1.0 GHz         63a85d9   sign-off   +14.5     0        +11.9     --         0         59,363   9,962      grade_1ghz_1.rst
own checks, 1.0 GHz           63a85d9   own checks +14.5     0        +6.1      --         --        --       --         grade_1ghz_1.rst
bench runs of the grade       df66c80   mutants    --        --       --        --         --        --       --         grade_1ghz_1.rst
CI dry run, alone             3ad63ac   CI         --        --       --        --         --        --       --         ci_2.rst
slice 1.0 GHz, release 1.4    955c6fa   sign-off   +41.0     0        +8.6      --         0         21,893   3,198      release_1_4.rst
top 1.0 GHz, release 1.4      955c6fa   sign-off   +14.5     0        +11.9     --         0         59,363   9,962      release_1_4.rst
own checks 9, 1.0 GHz         955c6fa   own checks +14.5     0        +6.1      --         --        --       --         release_1_4.rst
top 0.9 GHz, throttle         a8021d5   sign-off   +40.9     0        +11.8     143        0         56,614   9,726      park_throttle_1.rst
top 0.9 GHz, throttle, 2      dc9ab4d   sign-off   +40.9     0        +11.8     143        0         56,614   9,726      park_throttle_1.rst
slice 1.0 GHz, throttle       dc9ab4d   sign-off   +41.0     0        +8.6      --         0         21,893   3,198      park_throttle_1.rst
top 1.0 GHz, throttle         dc9ab4d   sign-off   +31.3     0        +12.0     103        0         58,631   9,854      park_throttle_1.rst
slice 0.9 GHz, throttle       0c92d9d   sign-off   +35.1     0        +14.8     --         0         22,153   3,216      park_throttle_1.rst
slice 0.9 GHz, throttle, 2    09c7eb0   sign-off   +35.1     0        +14.8     --         0         22,153   3,216      park_throttle_1.rst
============================= ========= ========== ========= ======== ========= ========== ========= ======== ========== ==========================

Commits marked * are working copies before that commit, which differ from it
in the park queue's stage (c8473b8) or, for release 1.1, working copies on top
of that commit with the change of the row (da0a0d5). The 1.0 GHz top with its
pins chosen anew (903ce9e*) ran on that commit's settings before the pin copy
was added to it. Cells are those of the
stage's netlist without fill and taps, and the area is their cell area. Figures marked * are the flow's own final report, where the sign-off run
ran only the power, drop, grid, routing and DRC checks.
