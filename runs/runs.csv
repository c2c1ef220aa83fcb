run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
floorplan-grid-check,early,floorplan,,,,,,616934,floorplan-grid-check.rst
early-place-chains,early,place,-0.533,-4.77,,,,,place-rebuffer-chains.rst
early-place-no-chains,early,place,-0.392,-8.64,,,,,place-rebuffer-chains.rst
first-flow-place,complete,place,-0.025,-0.03,,,,,e6-adder-mapping.rst
first-flow-groute,complete,groute,-0.590,-41.24,,0,,,e6-adder-mapping.rst
adders-place,complete,place,0.063,0.00,,,,736510,first-global-route.rst
adders-groute,complete,groute,-0.463,-17.94,,0,,736510,first-global-route.rst
abc-delay-target,complete,synth,,,,,,,e6-adder-mapping.rst
early-signoff-shift,complete,place,0.063,0.00,,,,736510,shift-mode-budgets.rst
clean-build,complete,groute,-0.463,-17.94,,0,,736510,first-global-route.rst
first-synthesis-h2,complete,synth,,,,,,637998,first-synthesis.rst
first-synthesis-h3,harmonics 3,synth,,,,,,848260,first-synthesis.rst
lane-booth-digits,complete,place,0.114,0.00,,,,775602,lane-multiplier-timing.rst
backend-cts,booth-digits,cts,0.054,0.00,0.042,,,,clock-tree-macro-clocks.rst
backend-groute,booth-digits,groute,-0.648,-35.91,-0.124,0,,,first-signoff.rst
backend-final,booth-digits,route,0.145,0.00,-0.198,0,0,857638,first-signoff.rst
first-signoff,booth-digits,signoff,-0.038,-0.08,-0.177,0,0,857638,first-signoff.rst
second-signoff,2eebdea,signoff,-0.745,,-0.162,0,,,second-signoff.rst
macro-branches-cts,2eebdea,cts,0.063,0.00,0.041,,,,third-signoff.rst
macro-branches-route,2eebdea,route,0.198,0.00,-0.093,0,0,,third-signoff.rst
macro-branches-final,2eebdea,route,0.011,0.00,0.046,0,0,,third-signoff.rst
third-signoff,2eebdea,signoff,-0.305,,0.030,0,0,847544,third-signoff.rst
fourth-signoff,87698f8,signoff,-0.031,,0.029,0,0,848773,fourth-signoff.rst
second-round-final,87698f8,route,0.027,0.00,0.049,0,0,,fourth-signoff.rst
fifth-signoff,87698f8,signoff,0.057,,0.029,0,0,848931,fourth-signoff.rst
eco1-revision-b,87698f8+eco1,signoff,0.024,,0.028,0,0,852481,eco-revisions.rst
eco2-revision-c,87698f8+eco1+eco2,signoff,0.025,,0.029,0,0,855140,eco-revisions.rst
release-1.0-a,87698f8,signoff,0.057,,0.029,0,0,848931,release-1.0.rst
release-1.0-b,87698f8+eco1,signoff,0.024,,0.028,0,0,852490,release-1.0.rst
release-1.0-c,87698f8+eco1+eco2,signoff,0.025,,0.029,0,0,855136,release-1.0.rst
eco2-on-a-trial,87698f8+eco2,signoff,0.058,,0.030,0,0,851498,eco2-on-a-trial.rst
tree-power-trial,87698f8,signoff,0.027,,0.047,0,,,power-recovery.rst
tree-balanced-e7,87698f8,signoff,0.049,,0.038,0,,,power-recovery.rst
flow-1.1-a,87698f8,signoff,0.049,,0.034,0,0,799160,power-recovery.rst
flow-1.1-b,87698f8+eco1,signoff,0.048,,0.035,0,0,802640,power-recovery.rst
flow-1.1-c,87698f8+eco1+eco2,signoff,0.055,,0.034,0,0,805320,power-recovery.rst
release-1.1-a,87698f8,signoff,0.049,,0.034,0,0,799160,release-1.1.rst
release-1.1-b,87698f8+eco1,signoff,0.048,,0.035,0,0,802638,release-1.1.rst
release-1.1-c,87698f8+eco1+eco2,signoff,0.055,,0.034,0,0,805318,release-1.1.rst
eco2-on-a-1.1-trial,87698f8+eco2,signoff,0.059,,0.034,0,0,801763,eco2-on-a-trial.rst
tree-net-registers-trial,87698f8,signoff,0.036,,0.013,,,,tree-net-registers-trial.rst
fix-setup-trial-a,87698f8,signoff,0.105,,0.035,,,,fix-setup-trial.rst
fix-setup-trial-b,87698f8+eco1,signoff,0.066,,0.035,,,,fix-setup-trial.rst
fix-setup-trial-c,87698f8+eco1+eco2,signoff,0.048,,0.034,,,,fix-setup-trial.rst
head-rebuild-c,87698f8+eco1+eco2,signoff,0.033,,0.033,0,0,,release-1.1.rst
spares-a-first,87698f8,repair,,,,,,,spare-cells.rst
spares-a-second,87698f8,signoff,0.113,,0.050,,,806140,spare-cells.rst
spares-a,87698f8,signoff,0.140,,0.050,0,0,806187,spare-cells.rst
spares-b,87698f8+eco1,signoff,0.088,,0.050,0,0,809841,spare-cells.rst
spares-c,87698f8+eco1+eco2,signoff,0.087,,0.050,0,0,812521,spare-cells.rst
spares-d,87698f8+eco1+eco2+eco3,signoff,0.087,,0.050,0,0,812521,spare-cells.rst
release-1.2-a,87698f8,signoff,0.140,,0.050,0,0,806187,release-1.2.rst
release-1.2-b,87698f8+eco1,signoff,0.088,,0.050,0,0,809841,release-1.2.rst
release-1.2-c,87698f8+eco1+eco2,signoff,0.087,,0.050,0,0,812521,release-1.2.rst
release-1.2-d,87698f8+eco1+eco2+eco3,signoff,0.087,,0.050,0,0,812521,release-1.2.rst
eco3-fixed-wires-trial,87698f8+eco1+eco2+eco3,eco,,,,,0,812521,release-1.2.rst
eco3-dont-touch-trial,87698f8+eco1+eco2+eco3,eco,,,,,0,812521,release-1.2.rst
g150-first-place,87698f8,place,-0.166,-0.88,,,,,grade-150-closure.rst
g150-first-cts,87698f8,cts,-0.932,-14.37,0.067,,,,grade-150-closure.rst
g150-first-groute,87698f8,groute,-1.402,-132.69,0.075,0,,,grade-150-closure.rst
g150-adders18-steps,87698f8,groute,-0.780,-87.14,0.065,0,,,grade-150-closure.rst
g150-adders18-cleanup,87698f8,groute,-0.759,-83.37,0.065,0,,,grade-150-closure.rst
g150-adders6-targets5,87698f8,cts,-0.309,-1.71,0.035,,,,grade-150-closure.rst
g150-adders6-targets10,87698f8,groute,-0.900,-73.82,0.051,0,,,grade-150-closure.rst
g150-slack-skew,87698f8,groute,-0.744,-82.63,0.051,0,,,grade-150-closure.rst
g150-slack-skew-signoff,87698f8,signoff,-0.138,,-0.011,0,0,855660,grade-150-closure.rst
g150-fix2-one-buffer,87698f8,signoff,-0.059,,0.032,0,,,grade-150-closure.rst
g150-signoff,87698f8,signoff,0.059,,0.032,0,0,855852,grade-150-closure.rst
g150-signoff-release,87698f8,signoff,0.059,,0.032,0,0,855852,grade-150-closure.rst
release-1.5-A-first-diodes,d7cdd80,final,0.043,0.00,0.110,0,,,release-1.5.rst
release-1.5-A,d7cdd80,signoff,0.028,,0.052,0,0,883787,release-1.5.rst
release-1.5-g150,d7cdd80,signoff,0.053,,0.056,0,0,920122,release-1.5.rst
release-1.5-B,d7cdd80+eco1,signoff,0.035,,0.052,0,0,887585,release-1.5.rst
release-1.5-C,d7cdd80+eco1+eco2,signoff,0.037,,0.054,0,0,890355,release-1.5.rst
release-1.5-D,d7cdd80+eco1+eco2+eco3,signoff,0.037,,0.052,0,0,890355,release-1.5.rst
release-1.6-A,d7cdd80,signoff,0.149,,0.047,0,0,885953,release-1.6.rst
release-1.6-g150,d7cdd80,signoff,0.053,,0.056,0,0,920122,release-1.6.rst
release-1.6-B,d7cdd80+eco1,signoff,0.127,,0.047,0,0,889629,release-1.6.rst
release-1.6-C,d7cdd80+eco1+eco2,signoff,0.117,,0.047,0,0,892462,release-1.6.rst
release-1.6-D,d7cdd80+eco1+eco2+eco3,signoff,0.117,,0.047,0,0,892462,release-1.6.rst
