run,level,stage,cells,outline_um,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow_tracks,drc,record
partitions-place-1,dmc_channel,place,22842,108.432 x 99.360,47.7,101.4,0.0,-5.7,30,not routed,partitions-place-1.rst
partitions-place-1,dmc_port,place,33949,162.432 x 99.360,44.3,135.8,0.0,-10.0,1516,not routed,partitions-place-1.rst
top-place-1,dmc_top,place,29878,644.112 x 115.920,83.3,-1282.6,-315048.0,-6.5,,not routed,top-place.rst
top-place-2,dmc_top,place,14205,644.112 x 115.920,81.4,-533.2,-14042.2,-6.5,,not routed,top-place.rst
top-place-3,dmc_top,place,14046,644.112 x 115.920,81.6,-404.3,-3734.6,-6.5,,not routed,top-place.rst
top-place-4,dmc_top,global route,7558,644.112 x 115.920,80.5,174.6,0.0,-6.5,16250,not routed,top-place.rst
top-place-5,dmc_top,global route,7329,644.112 x 115.920,80.6,-264.3,-819.5,-10.2,23846,not routed,top-place.rst
top-place-6,dmc_top,global route,6947,644.112 x 115.920,80.6,-228.8,-652.6,-9.9,7160,not routed,top-place.rst
top-route-1,dmc_top,global route,6906,644.112 x 115.920,80.6,-448.1,-2294.1,-10.1,9827,not routed,top-route.rst
top-route-2,dmc_top,global route,7021,644.112 x 115.920,80.6,-373.1,-1431.2,-11.4,42868,not routed,top-route.rst
top-route-3,dmc_top,global route,7001,644.112 x 115.920,80.6,-517.8,-59380.0,-10.7,93828,not routed,top-route.rst
top-route-4,dmc_top,global route,6921,645.840 x 115.920,80.6,-423.6,-1764.6,-10.9,4118,not routed,top-route.rst
partitions-place-2,dmc_channel,place,24612,112.752 x 101.520,47.2,158.5,0.0,-6.5,23,not routed,partitions-place-2.rst
partitions-place-2,dmc_port,place,33725,158.544 x 101.520,44.4,155.8,0.0,-9.1,856,not routed,partitions-place-2.rst
top-route-5,dmc_top,global route,9782,645.840 x 115.920,80.9,-677.4,-91167.8,-11.4,117331,not routed,top-link-repair.rst
top-route-6,dmc_top,global route,14834,645.840 x 115.920,81.5,-696.4,-166284.4,-11.4,320949,not routed,top-link-repair.rst
top-route-7,dmc_top,global route,6808,645.840 x 115.920,80.6,-703.2,-1853.0,-11.2,97750,not routed,top-link-repair.rst
top-route-8,dmc_top,global route,6333,645.840 x 115.920,80.5,-605.0,-2337.3,-11.3,65310,not routed,top-link-repair.rst
top-route-9,dmc_top,global route,6016,645.840 x 115.920,80.5,-470.4,-1316.2,-11.3,60477,not routed,top-link-repair.rst
top-route-10,dmc_top,global route,5037,645.840 x 115.920,80.4,-503.5,-1652.1,-11.2,54,not routed,top-link-repair.rst
top-route-11,dmc_top,global route,16055,645.840 x 115.920,81.8,-1143.1,-51267.2,-9.5,37407,not routed,top-link-repair.rst
top-route-12,dmc_top,global route,5134,671.328 x 115.920,80.6,-450.5,-1539.3,-11.3,93,not routed,top-link-repair.rst
top-route-13,dmc_top,global route,5110,659.232 x 118.080,80.8,-490.1,-1793.6,-11.4,4,not routed,top-link-repair.rst
top-route-14,dmc_top,global route,5110,659.232 x 118.080,80.8,141.1,0.0,13.1,71,not routed,top-link-repair.rst
partitions-route-1,dmc_channel,cts,26886,112.752 x 101.520,49.2,83.7,0.0,9.4,,not routed,partitions-route-1.rst
partitions-route-1,dmc_channel,global route,27628,112.752 x 101.520,49.8,106.2,0.0,10.0,0,not routed,partitions-route-1.rst
partitions-route-1,dmc_channel,route,28216,112.752 x 101.520,50.1,120.6,0.0,11.2,0,0,partitions-route-1.rst
partitions-route-1,dmc_port,cts,45979,158.544 x 101.520,50.0,65.6,0.0,8.4,,not routed,partitions-route-1.rst
partitions-route-1,dmc_port,global route,47993,158.544 x 101.520,50.7,84.7,0.0,10.0,0,not routed,partitions-route-1.rst
partitions-route-1,dmc_port,route,48841,158.544 x 101.520,51.0,85.6,0.0,10.2,0,0,partitions-route-1.rst
signoff-port-1,dmc_port,sign-off,48994,158.544 x 101.520,51.0,78.8,0.0,8.6,,0,signoff-port-1.rst
signoff-channel-1,dmc_channel,sign-off,28166,112.752 x 101.520,49.8,141.9,0.0,11.0,,0,signoff-channel-1.rst
signoff-channel-2,dmc_channel,sign-off,28216,112.752 x 101.520,50.1,128.3,0.0,10.9,,0,signoff-channel-2.rst
signoff-port-2,dmc_port,sign-off,48841,158.544 x 101.520,51.0,100.2,0.0,9.6,,0,signoff-port-2.rst
partitions-route-2,dmc_channel,route,28082,112.752 x 101.520,49.9,107.6,0.0,10.2,0,0,partitions-route-2.rst
partitions-route-2,dmc_port,route,49303,163.728 x 101.520,49.5,99.1,0.0,10.3,0,0,partitions-route-2.rst
signoff-channel-3,dmc_channel,sign-off,,112.752 x 101.520,,,,,,0,signoff-channel-3.rst
signoff-channel-5,dmc_channel,sign-off,28077,112.752 x 101.520,49.9,108.6,0.0,10.1,,0,signoff-channel-5.rst
top-layout-1,dmc_top,route,22647,664.416 x 119.880,,3.8,0.0,10.1,0,0,top-layout-1.rst
signoff-port-4,dmc_port,sign-off,49303,163.728 x 101.520,49.5,99.1,0.0,9.4,,0,signoff-port-4.rst
signoff-top-2,dmc_top,sign-off,22642,664.416 x 119.880,81.2,5.5,0.0,10.3,,48372+1330 markers,signoff-top-2.rst
partitions-route-3,dmc_channel,route,28276,106.272 x 101.520,53.0,112.7,0.0,10.2,,not checked,partitions-route-3.rst
partitions-route-3,dmc_port,route,39252,162.000 x 101.520,46.2,110.5,0.0,12.3,,not checked,partitions-route-3.rst
partitions-route-3,dmc_channel,route,27005,107.568 x 99.360,52.8,170.0,0.0,10.8,,not checked,partitions-route-3.rst
partitions-route-3,dmc_port,route,38807,152.496 x 99.360,49.9,102.2,0.0,12.5,,not checked,partitions-route-3.rst
partitions-route-3,dmc_channel,route,20421,97.632 x 90.720,52.0,170.0,0.0,10.9,,not checked,partitions-route-3.rst
partitions-route-3,dmc_port,route,41054,167.184 x 90.720,51.1,52.7,0.0,12.7,,not checked,partitions-route-3.rst
partitions-route-3,dmc_channel,eco,19672,95.904 x 88.560,52.7,138.1,0.0,10.4,,not checked,partitions-route-3.rst
partitions-route-3,dmc_port,eco,40283,175.392 x 88.560,49.3,68.2,0.0,11.5,,not checked,partitions-route-3.rst
top-layout-2,dmc_top,eco,23386,632.448 x 117.720,80.9,17.2,0.0,8.6,,not checked,top-layout-2.rst
top-layout-3,dmc_top,route stopped at hold repair,5441,632.448 x 117.720,79.1,88.8,0.0,-31.4,,not checked,top-layout-3.rst
top-layout-3,dmc_top,eco,10201,608.688 x 106.920,78.1,69.7,0.0,10.5,,not checked,top-layout-3.rst
top-layout-4,dmc_top,eco,10218,608.688 x 106.920,78.1,75.6,0.0,10.8,34,not checked,top-layout-4.rst
signoff-strip-1,dmc_channel,sign-off,19694,95.904 x 88.560,52.7,,,,,4 markers (M4.AUX.3),signoff-strip-1.rst
signoff-strip-2,dmc_channel,sign-off,19727,95.904 x 88.560,52.7,147.1,0.0,10.7,,0,signoff-strip-2.rst
signoff-strip-2,dmc_port,sign-off,40283,175.392 x 88.560,49.3,81.9,0.0,11.3,,0,signoff-strip-2.rst
signoff-strip-2,dmc_top,sign-off,9443,608.688 x 106.920,78.0,68.3,0.0,6.1,,0,signoff-strip-2.rst
signoff-strip-3,dmc_channel,sign-off,19727,95.904 x 88.560,52.7,147.1,0.0,10.7,,0,signoff-strip-3.rst
signoff-strip-3,dmc_port,sign-off,40283,175.392 x 88.560,49.3,81.9,0.0,11.3,,0,signoff-strip-3.rst
signoff-strip-3,dmc_top,sign-off,9443,608.688 x 106.920,78.0,68.3,0.0,6.1,,0,signoff-strip-3.rst
census-1-placer-repair,dmc_channel,place,17480,95.904 x 88.560,51,169.2,0.0,,,not routed,census-1.rst
census-1-placer-repair,dmc_port,place,34240,175.392 x 88.560,46,124.6,0.0,,,not routed,census-1.rst
census-1-no-placer-repair,dmc_channel,place,17416,95.904 x 88.560,50,78.4,0.0,,,not routed,census-1.rst
census-1-no-placer-repair,dmc_port,place,32595,175.392 x 88.560,44,81.4,0.0,,,not routed,census-1.rst
hold-budget-2,dmc_channel,sign-off (timing groups),19410,95.904 x 88.560,52.5,148.9,0.0,10.7,,0,hold-budget.rst
hold-budget-2,dmc_port,sign-off (timing groups),39469,175.392 x 88.560,49.0,106.5,0.0,11.4,,0,hold-budget.rst
hold-budget-2,dmc_top,sign-off (timing groups),8897,608.688 x 106.920,78.0,69.0,0.0,9.5,,0,hold-budget.rst
partition-hold-1,dmc_channel,sign-off,19015,95.904 x 88.560,52.2,147.4,0.0,11.0,,router 0 (sign-off drc not run),partition-hold-1.rst
partition-hold-1,dmc_port,sign-off,39165,175.392 x 88.560,48.9,101.9,0.0,12.0,,router 0 (sign-off drc not run),partition-hold-1.rst
outline-1-A,dmc_channel,final,18217,95.904 x 88.560,51.7,142.8,0.0,10.3,,router 0,outline-1.rst
outline-1-B,dmc_channel,detailed route,,92.448 x 88.560,,,,,,137 left; 60 shorts at extraction,outline-1.rst
outline-1-C,dmc_channel,detailed route (stopped),18288,95.904 x 85.320,53.3,32.2,0.0,10.5,1149,16 to 46 after 25 min,outline-1.rst
outline-1-D,dmc_channel,detailed route (stopped),18313,95.904 x 86.400,52.7,101.3,0.0,11.3,1351,not finished,outline-1.rst
outline-1-E,dmc_channel,final,19157,95.904 x 88.560,53.0,95.9,0.0,7.8,506,router 0,outline-1.rst
outline-1-G,dmc_port,final,39045,173.664 x 88.560,50.6,39.4,0.0,11.9,216,router 0,outline-1.rst
outline-1-G,dmc_top,final,9159,606.960 x 106.920,78.0,49.6,0.0,9.5,2,router 0,outline-1.rst
inverters-1,dmc_channel,eco,19674,95.904 x 88.560,52.5,175.1,0.0,10.9,,not checked,inverters-1.rst
inverters-1,dmc_channel,eco,20909,95.904 x 88.560,50.6,140.9,0.0,10.4,,not checked,inverters-1.rst
inverters-1,dmc_channel,eco,20835,95.904 x 88.560,50.7,176.2,0.0,10.1,,not checked,inverters-1.rst
inverters-1,dmc_channel,eco,20745,95.904 x 88.560,50.6,186.2,0.0,10.2,,not checked,inverters-1.rst
inverters-1,dmc_channel,eco,20508,95.904 x 88.560,50.6,176.4,0.0,9.8,,not checked,inverters-1.rst
inverters-1,dmc_port,eco,45183,165.888 x 88.560,51.5,36.0,0.0,12.2,,not checked,inverters-1.rst
inverters-1,dmc_top,eco,9586,599.184 x 106.920,78.0,69.8,0.0,4.2,,not checked,inverters-1.rst
inverters-2,dmc_channel,eco,19584,95.904 x 88.560,52.4,149.9,0.0,10.7,,not checked,inverters-2.rst
inverters-2,dmc_port,eco,39114,175.392 x 88.560,48.7,79.4,0.0,12.1,,not checked,inverters-2.rst
inverters-2,dmc_top,eco,9797,608.688 x 106.920,78.1,19.1,0.0,5.2,,not checked,inverters-2.rst
inverters-2,dmc_top,eco,10614,608.688 x 106.920,78.2,3.3,0.0,10.3,,not checked,inverters-2.rst
inverters-2,dmc_top,eco,10085,608.688 x 106.920,78.1,1.6,0.0,6.4,,not checked,inverters-2.rst
signoff-strip-4,dmc_channel,sign-off,19157,95.904 x 88.560,53.0,103.2,0.0,10.6,,0 (sampled windows),signoff-strip-4.rst
signoff-strip-4,dmc_port,sign-off,39045,173.664 x 88.560,50.6,40.7,0.0,11.6,,0 (sampled windows),signoff-strip-4.rst
signoff-strip-4,dmc_top,sign-off,9053,606.960 x 106.920,78.0,45.4,0.0,8.0,,0 (sampled windows),signoff-strip-4.rst
signoff-strip-5,dmc_channel,sign-off,19178,95.904 x 88.560,53.0,41.1,0.0,10.6,,0 (sampled windows),signoff-strip-5.rst
signoff-strip-5,dmc_port,sign-off,39053,173.664 x 88.560,50.6,41.5,0.0,11.6,,0 (sampled windows),signoff-strip-5.rst
signoff-strip-5,dmc_top,sign-off,9056,606.960 x 106.920,78.0,45.4,0.0,7.0,,0 (sampled windows),signoff-strip-5.rst
grade-1-trial-1,dmc_channel,final,19071,95.904 x 88.560,52.8,66.3,0.0,11.2,,0,grade-1.rst
grade-1-trial-1,dmc_port,final,42552,,51.7,-97.3,-5590.0,10.1,,0,grade-1.rst
grade-1-trial-1,dmc_top,final,9998,,78.1,-96.6,-557.0,9.5,,0,grade-1.rst
grade-1-trial-2,dmc_port,final,42281,,,4.7,0.0,9.8,,0,grade-1.rst
grade-1-trial-2,dmc_top,final,9259,,,18.1,0.0,10.4,,0,grade-1.rst
grade-1-trial-10,dmc_channel,final,19071,95.904 x 88.560,52.8,66.3,0.0,11.2,,0,grade-1.rst
grade-1-trial-10,dmc_port,final,39604,174.096 x 88.560,50.4,21.0,0.0,10.4,,0,grade-1.rst
grade-1-trial-10,dmc_top,final,9504,607.392 x 106.920,78.0,-32.0,-74.1,8.2,,0,grade-1.rst
grade-1-trial-11,dmc_top,final,9926,607.392 x 106.920,78.1,-32.2,-63.5,8.1,,0,grade-1.rst
grade-1-trial-12,dmc_top,final,9762,607.392 x 106.920,78.1,3.2,0.0,8.1,,0,grade-1.rst
signoff-grade-1,dmc_channel,sign-off,19066,95.904 x 88.560,52.75,69.8,0.0,10.5,,0 (sampled windows),signoff-grade-1.rst
signoff-grade-1,dmc_port,sign-off,39604,174.096 x 88.560,50.35,22.5,0.0,10.1,,0 (sampled windows),signoff-grade-1.rst
signoff-grade-1,dmc_top,sign-off,11043,607.392 x 106.920,78.2,8.5,0.0,8.5,,0 (sampled windows),signoff-grade-1.rst
signoff-grade-2,dmc_channel,sign-off,19385,96.768 x 88.560,53.19,105.8,0.0,10.7,,0 (sampled windows),signoff-grade-2.rst
signoff-grade-2,dmc_port,sign-off,40197,174.528 x 88.560,50.50,22.4,0.0,10.0,,0 (sampled windows),signoff-grade-2.rst
signoff-grade-2,dmc_top,sign-off,8521,611.280 x 106.920,78.0,9.6,0.0,9.9,,0 (sampled windows),signoff-grade-2.rst
