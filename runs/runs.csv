run,stage,tiles_per_row,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,utilization_pct,commit
synth-t20,synth,20,n/a,n/a,n/a,n/a,n/a,33149,51.96,uncommitted
synth-t30,synth,30,n/a,n/a,n/a,n/a,n/a,35025,52.00,uncommitted
synth-t40,synth,40,n/a,n/a,n/a,n/a,n/a,37225,51.98,uncommitted
place-t30,place,30,-0.148,-0.327,-0.673,n/a,n/a,38411,54.99,uncommitted
place-t20-a,place,20,-0.042,-0.064,-0.673,n/a,n/a,37082,54.55,uncommitted
place-t20-b,place,20,0.072,0.000,-0.673,n/a,n/a,33252,54.73,uncommitted
place-t20-c,place,20,0.072,0.000,-0.673,n/a,n/a,33410,54.76,uncommitted
route-1,cts,20,-0.173,-0.173,0.075,n/a,n/a,37060,57.30,uncommitted
route-1,groute,20,-0.010,-0.010,-0.078,0,n/a,37189,57.49,uncommitted
route-1,final,20,-1.125,-2.485,-0.193,0,0,37240,57.5,uncommitted
route-2,cts,20,-0.173,-0.173,0.075,n/a,n/a,36654,57.30,uncommitted
route-2,groute,20,-0.010,-0.010,-0.078,0,n/a,37189,57.49,uncommitted
route-2,droute,20,-1.125,-2.734,-0.193,0,0,37248,n/a,uncommitted
place-t20-r3,place,20,0.127,0.000,-0.673,n/a,n/a,30114,54.71,uncommitted
place-t20-r3,cts,20,0.301,0.000,0.070,n/a,n/a,33353,57.31,uncommitted
place-t20-r3,groute,20,-0.072,-0.085,0.071,0,n/a,33757,57.43,uncommitted
place-t24,place,24,0.073,0.000,-0.673,n/a,n/a,31341,54.85,uncommitted
route-3,place,24,0.073,0.000,-0.673,n/a,n/a,31341,54.85,uncommitted
route-3,cts,24,0.266,0.000,0.076,n/a,n/a,34908,57.66,uncommitted
route-3,groute,24,-0.037,-0.069,0.047,0,n/a,35272,57.76,uncommitted
route-3,droute,24,0.439,0.000,0.010,0,0,35312,n/a,uncommitted
route-3,final,24,0.459,0.000,0.049,0,1039,35397,n/a,uncommitted
route-4,place,24,0.073,0.000,-0.673,n/a,n/a,31343,54.85,uncommitted
route-4,cts,24,0.263,0.000,0.075,n/a,n/a,34870,57.64,uncommitted
route-4,groute,24,0.071,0.000,0.062,0,n/a,35235,57.75,uncommitted
route-4,droute,24,0.367,0.000,-0.004,0,0,35265,n/a,uncommitted
route-4,final,24,0.418,0.000,0.042,0,n/a,35371,n/a,uncommitted
route-5,place,24,0.013,0.000,-0.673,n/a,n/a,31331,54.85,4662f6a
route-5,cts,24,0.080,0.000,0.076,n/a,n/a,34845,57.63,4662f6a
route-5,groute,24,-0.046,-0.197,0.025,0,n/a,35122,57.72,4662f6a
route-5,droute,24,0.539,0.000,-0.062,0,0,35154,n/a,4662f6a
route-5,final,24,0.524,0.000,0.035,0,0,35256,n/a,4662f6a
release-1,place,24,0.013,0.000,n/a,n/a,n/a,31331,54.85,7fb307c
release-1,cts,24,0.085,0.000,0.074,n/a,n/a,34816,57.63,7fb307c
release-1,groute,24,-0.030,-0.110,0.036,0,n/a,35098,57.71,7fb307c
release-1,droute,24,0.439,0.000,-0.040,n/a,0,35121,57.71,7fb307c
release-1,eco-1,24,0.452,0.000,0.096,n/a,0,35487,57.86,7fb307c
release-1,final,24,0.452,0.000,0.096,n/a,n/a,35487,57.86,7fb307c
release-1.0,place,24,0.013,0.000,n/a,n/a,n/a,31331,54.85,32de1f7
release-1.0,cts,24,0.085,0.000,0.074,n/a,n/a,34816,57.63,32de1f7
release-1.0,groute,24,-0.030,-0.110,0.036,0,n/a,35098,57.71,32de1f7
release-1.0,droute,24,0.439,0.000,-0.040,n/a,0,35121,57.71,32de1f7
release-1.0,eco-1,24,0.452,0.000,0.096,n/a,0,35487,57.86,32de1f7
release-1.0,final,24,0.452,0.000,0.096,n/a,n/a,35487,57.86,32de1f7
release-1.1,place,24,0.013,0.000,n/a,n/a,n/a,31331,54.85,2e097cc
release-1.1,cts,24,0.085,0.000,0.074,n/a,n/a,34816,57.63,2e097cc
release-1.1,groute,24,-0.030,-0.110,0.036,0,n/a,35098,57.71,2e097cc
release-1.1,droute,24,0.439,0.000,-0.040,n/a,0,35121,57.71,2e097cc
release-1.1,eco-1,24,0.452,0.000,0.096,n/a,0,35487,57.86,2e097cc
release-1.1,final,24,0.452,0.000,0.096,n/a,n/a,35487,57.86,2e097cc
release-1.1b,place,24,0.013,0.000,n/a,n/a,n/a,31331,54.85,d1e18b6
release-1.1b,cts,24,0.085,0.000,0.074,n/a,n/a,34816,57.63,d1e18b6
release-1.1b,groute,24,-0.030,-0.110,0.036,0,n/a,35098,57.71,d1e18b6
release-1.1b,droute,24,0.439,0.000,-0.040,n/a,0,35121,57.71,d1e18b6
release-1.1b,eco-1,24,0.452,0.000,0.096,n/a,0,35487,57.86,d1e18b6
release-1.1b,final,24,0.452,0.000,0.096,n/a,n/a,35487,57.86,d1e18b6
tree-0,place,24,0.057,0.000,n/a,n/a,n/a,31211,54.93,fbf86d8
tree-0,cts,24,0.286,0.000,0.089,n/a,n/a,34592,57.66,fbf86d8
tree-0,groute,24,0.016,0.000,0.067,0,n/a,34970,57.76,fbf86d8
tree-1,cts,24,0.208,0.000,0.083,n/a,n/a,34609,56.68,uncommitted
tree-2,cts,24,-0.018,-0.018,0.084,n/a,n/a,36061,57.19,uncommitted
tree-3,cts,24,0.095,0.000,0.088,n/a,n/a,35972,57.16,uncommitted
tree-4,cts,24,0.259,0.000,0.084,n/a,n/a,34428,56.60,uncommitted
tree-5,cts,24,0.036,0.000,0.089,n/a,n/a,34220,56.26,uncommitted
tree-5,groute,24,-0.202,-0.637,0.084,0,n/a,34483,56.31,uncommitted
tree-6,cts,24,0.027,0.000,0.089,n/a,n/a,34217,56.26,uncommitted
tree-6,groute,24,-0.172,-0.264,0.083,0,n/a,34476,56.32,uncommitted
tree-7,cts,24,-0.004,-0.004,0.089,n/a,n/a,34048,56.20,uncommitted
tree-7,groute,24,-0.019,-0.019,0.077,0,n/a,34312,56.26,uncommitted
tree-7,droute,24,0.212,0.000,0.064,n/a,0,34331,56.26,uncommitted
tree-7,eco-1,24,0.358,0.000,0.087,n/a,0,34428,56.30,uncommitted
tree-7,final,24,0.402,0.000,0.087,n/a,n/a,34428,56.30,uncommitted
tree-9,cts,24,0.119,0.000,0.090,n/a,n/a,33972,56.16,uncommitted
tree-9,groute,24,-0.064,-0.079,0.070,0,n/a,34246,56.22,uncommitted
release-2.0a,place,24,0.057,0.000,n/a,n/a,n/a,31211,54.93,c8de49f
release-2.0a,cts,24,0.308,0.000,0.091,n/a,n/a,34081,56.20,c8de49f
release-2.0a,groute,24,-0.046,-0.076,0.082,0,n/a,34355,56.26,c8de49f
release-2.0a,droute,24,0.268,0.000,0.074,n/a,0,34383,56.26,c8de49f
release-2.0a,final,24,0.414,0.000,0.047,n/a,n/a,34383,56.26,c8de49f
release-2.0c,place,24,0.084,0.000,n/a,n/a,n/a,31011,54.78,ec361ed
release-2.0c,cts,24,0.226,0.000,0.090,n/a,n/a,33845,56.06,ec361ed
release-2.0c,groute,24,-0.112,-0.332,0.086,0,n/a,34117,56.12,ec361ed
release-2.0c,droute,24,0.103,0.000,0.066,n/a,0,34147,56.12,ec361ed
release-2.0c,eco-1,24,0.352,0.000,0.094,n/a,0,34264,56.17,ec361ed
release-2.0c,final,24,0.352,0.000,0.068,n/a,n/a,34264,56.17,ec361ed
release-2.0e,eco-2,24,0.352,0.000,0.094,n/a,0,34264,56.17,3deae70
release-2.0e,final,24,0.352,0.000,0.068,n/a,n/a,34264,56.17,3deae70
place-1p-a,place,24,-2.837,-276.599,-0.217,n/a,n/a,40031,57.72,uncommitted
place-1p-b,synth,24,n/a,n/a,n/a,n/a,n/a,41601,52.02,uncommitted
place-1p-b,place,24,-0.030,-0.037,-0.233,n/a,n/a,39588,57.41,uncommitted
size-a,synth,24,n/a,n/a,n/a,n/a,n/a,28424,n/a,f0564d4
size-1p-a,synth,24,n/a,n/a,n/a,n/a,n/a,41601,n/a,f0564d4
base-check-a,groute,24,n/a,n/a,n/a,0,n/a,n/a,n/a,8b9c9c7
pass-1p-a,synth,24,n/a,n/a,n/a,n/a,n/a,41601,52.02,036db87
pass-1p-a,place,24,-0.535,-20.661,0.071,n/a,n/a,39206,57.23,036db87
pass-1p-a,cts,24,0.175,0.000,0.077,n/a,n/a,42836,59.45,036db87
pass-1p-a,groute,24,-0.595,-3.757,-0.020,0,n/a,43550,59.74,036db87
size-1p-b,synth,24,n/a,n/a,n/a,n/a,n/a,41376,51.94,8b9c9c7
place-1p-c,place,24,-0.670,-38.599,0.072,n/a,n/a,38865,57.06,8b9c9c7
pass-1p-b,cts,24,0.119,0.000,0.091,n/a,n/a,42249,59.10,bb83ad0
pass-1p-b,groute,24,-0.084,-0.570,0.094,0,n/a,42872,59.33,bb83ad0
pass-1p-b,droute,24,n/a,n/a,n/a,0,0,n/a,n/a,bb83ad0
pass-1p-b,eco-round0,24,-1.157,n/a,0.036,n/a,n/a,43018,n/a,bb83ad0
pass-1p-b,eco-round1,24,-0.323,n/a,0.094,n/a,0,43209,n/a,6214883
netlist-1p-a,synth,24,n/a,n/a,n/a,n/a,n/a,41376,51.94,0b27c65
clean-3a,eco-2,24,0.352,0.000,0.094,n/a,0,34264,56.17,239e475
clean-3a,final,24,0.352,0.000,0.068,n/a,n/a,34264,56.17,239e475
clean-1p-a,groute,24,-0.084,-0.570,0.094,0,n/a,42872,59.33,239e475
clean-1p-a,droute,24,n/a,n/a,n/a,0,0,n/a,n/a,239e475
clean-1p-a,eco-round0,24,-1.157,n/a,0.036,n/a,n/a,43018,n/a,239e475
clean-1p-a,eco-round1,24,-0.323,n/a,0.094,n/a,0,43331,59.52,239e475
clean-3b,eco-2,24,0.352,0.000,0.094,n/a,0,34264,56.17,a06acc5
clean-3b,final,24,0.352,0.000,0.068,n/a,n/a,34264,56.17,a06acc5
clean-1p-b,eco-round1,24,-0.323,n/a,0.094,n/a,0,43331,59.52,a06acc5
clean-1p-b,eco-round2,24,-0.466,-8.977,-0.042,n/a,0,43894,59.66,a06acc5
clean-1p-b,eco-round3,24,-0.427,-10.596,0.067,n/a,0,44328,59.80,a06acc5
clean-1p-b,final,24,-0.211,-0.839,0.067,n/a,n/a,44328,59.80,a06acc5
clean-3c,eco-2,24,0.352,0.000,0.094,n/a,0,34264,56.17,c95a12f
clean-3c,final,24,0.352,0.000,0.068,n/a,n/a,34264,56.17,c95a12f
clean-1p-c,place,24,-0.670,-38.599,n/a,n/a,n/a,38865,57.06,c95a12f
clean-1p-c,cts,24,0.119,0.000,0.091,n/a,n/a,42249,59.10,c95a12f
clean-1p-c,groute,24,-0.084,-0.570,0.094,0,n/a,42872,59.33,c95a12f
clean-1p-c,droute,24,-1.157,-57.457,0.036,n/a,0,43012,59.35,c95a12f
clean-1p-c,eco-1,24,-0.323,-1.662,0.094,n/a,0,43331,59.52,c95a12f
clean-1p-c,eco-2,24,-0.466,-8.977,-0.042,n/a,0,43894,59.66,c95a12f
clean-1p-c,eco-3,24,-0.427,-10.596,0.067,n/a,0,44328,59.80,c95a12f
clean-1p-c,final,24,-0.211,-0.839,0.067,n/a,n/a,44328,59.80,c95a12f
