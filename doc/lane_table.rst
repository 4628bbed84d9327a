Feedback lane table
===================

Written by scripts/lane_table.tcl (make checks) on the layout of run final_r4 (flow of commit da42a7f).
Measured on commit 27389cf+changes, 2026-12-25 01:18 UTC, from deneb_dpd.def with parasitics extracted from 114561 routed nets.
Times are in ps. The difference is the pin-to-D data delay less the fb_clk arrival at the flop.

==============  =====  ======  ===========  ==========  ==========  =============  ==========
lane            edge   corner  setup slack  hold slack  data delay  clock arrival  difference
==============  =====  ======  ===========  ==========  ==========  =============  ==========
``fb_lane[0]``  rise   ss            185.4       208.9        18.9           42.9       -24.0
``fb_lane[0]``  rise   ff            184.9       223.9        11.1           22.1       -11.0
``fb_lane[0]``  fall   ss            182.4       194.9        19.0           42.6       -23.6
``fb_lane[0]``  fall   ff            183.1       218.3        11.1           22.7       -11.6
``fb_lane[1]``  rise   ss            185.2       209.1        19.2           42.9       -23.8
``fb_lane[1]``  rise   ff            184.9       223.9        11.2           22.2       -11.0
``fb_lane[1]``  fall   ss            182.2       195.1        19.2           42.6       -23.4
``fb_lane[1]``  fall   ff            183.0       218.4        11.2           22.7       -11.4
``fb_lane[2]``  rise   ss            185.6       208.6        18.9           43.1       -24.2
``fb_lane[2]``  rise   ff            185.2       223.5        11.1           22.4       -11.3
``fb_lane[2]``  fall   ss            182.7       194.6        18.9           42.8       -23.9
``fb_lane[2]``  fall   ff            183.4       218.0        11.1           22.9       -11.8
``fb_lane[3]``  rise   ss            186.1       208.3        18.5           43.1       -24.6
``fb_lane[3]``  rise   ff            185.4       223.3        10.9           22.4       -11.5
``fb_lane[3]``  fall   ss            183.0       194.2        18.5           42.8       -24.2
``fb_lane[3]``  fall   ff            183.6       217.8        10.9           22.9       -12.0
``fb_lane[4]``  rise   ss            187.0       207.5        17.8           43.2       -25.4
``fb_lane[4]``  rise   ff            186.0       222.8        10.5           22.5       -12.0
``fb_lane[4]``  fall   ss            183.8       193.4        17.9           42.9       -25.0
``fb_lane[4]``  fall   ff            184.1       217.3        10.5           23.0       -12.5
``fb_lane[5]``  rise   ss            187.0       207.4        17.8           43.3       -25.5
``fb_lane[5]``  rise   ff            186.0       222.7        10.5           22.5       -12.1
``fb_lane[5]``  fall   ss            183.9       193.3        17.8           42.9       -25.1
``fb_lane[5]``  fall   ff            184.2       217.2        10.5           23.0       -12.5
``fb_lane[6]``  rise   ss            187.5       207.0        17.4           43.3       -25.9
``fb_lane[6]``  rise   ff            186.3       222.4        10.2           22.6       -12.4
``fb_lane[6]``  fall   ss            184.3       192.9        17.5           43.0       -25.5
``fb_lane[6]``  fall   ff            184.5       216.9        10.2           23.1       -12.9
``fb_frame``    rise   ss            187.4       207.0        17.5           43.3       -25.8
``fb_frame``    rise   ff            186.3       222.4        10.2           22.6       -12.4
``fb_frame``    fall   ss            184.3       193.0        17.5           43.0       -25.4
``fb_frame``    fall   ff            184.5       216.9        10.2           23.1       -12.9
==============  =====  ======  ===========  ==========  ==========  =============  ==========
