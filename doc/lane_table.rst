Feedback lane table
===================

Written by scripts/lane_table.tcl (make checks) on the layout of run final_r5 (flow of commit 4847a49).
Measured on commit 4847a49, 2026-12-25 04:56 UTC, from deneb_dpd.def with parasitics extracted from 114607 routed nets.
Times are in ps. The difference is the pin-to-D data delay less the fb_clk arrival at the flop.

==============  =====  ======  ===========  ==========  ==========  =============  ==========
lane            edge   corner  setup slack  hold slack  data delay  clock arrival  difference
==============  =====  ======  ===========  ==========  ==========  =============  ==========
``fb_lane[0]``  rise   ss            184.7       209.7        18.9           42.2       -23.3
``fb_lane[0]``  rise   ff            184.7       224.2        11.1           21.9       -10.8
``fb_lane[0]``  fall   ss            181.8       195.7        19.0           41.9       -22.9
``fb_lane[0]``  fall   ff            182.9       218.6        11.1           22.4       -11.3
``fb_lane[1]``  rise   ss            184.5       209.8        19.2           42.2       -23.1
``fb_lane[1]``  rise   ff            184.6       224.2        11.2           21.9       -10.7
``fb_lane[1]``  fall   ss            181.6       195.9        19.2           41.9       -22.7
``fb_lane[1]``  fall   ff            182.8       218.7        11.2           22.4       -11.2
``fb_lane[2]``  rise   ss            185.0       209.4        18.9           42.4       -23.5
``fb_lane[2]``  rise   ff            184.9       223.8        11.1           22.1       -11.0
``fb_lane[2]``  fall   ss            182.1       195.3        18.9           42.1       -23.2
``fb_lane[2]``  fall   ff            183.1       218.3        11.1           22.6       -11.6
``fb_lane[3]``  rise   ss            185.4       209.0        18.5           42.4       -23.9
``fb_lane[3]``  rise   ff            185.2       223.6        10.9           22.1       -11.3
``fb_lane[3]``  fall   ss            182.4       195.0        18.5           42.1       -23.6
``fb_lane[3]``  fall   ff            183.3       218.1        10.9           22.6       -11.7
``fb_lane[4]``  rise   ss            186.2       208.3        17.9           42.5       -24.6
``fb_lane[4]``  rise   ff            185.7       223.1        10.5           22.3       -11.7
``fb_lane[4]``  fall   ss            183.1       194.3        18.0           42.2       -24.3
``fb_lane[4]``  fall   ff            183.8       217.6        10.5           22.7       -12.2
``fb_lane[5]``  rise   ss            186.4       208.2        17.8           42.6       -24.8
``fb_lane[5]``  rise   ff            185.8       223.0        10.5           22.3       -11.8
``fb_lane[5]``  fall   ss            183.3       194.1        17.8           42.2       -24.4
``fb_lane[5]``  fall   ff            183.9       217.5        10.5           22.8       -12.3
``fb_lane[6]``  rise   ss            186.9       207.7        17.3           42.6       -25.2
``fb_lane[6]``  rise   ff            186.1       222.7        10.2           22.3       -12.2
``fb_lane[6]``  fall   ss            183.8       193.6        17.4           42.3       -24.9
``fb_lane[6]``  fall   ff            184.3       217.1        10.2           22.8       -12.7
``fb_frame``    rise   ss            186.8       207.8        17.5           42.6       -25.1
``fb_frame``    rise   ff            186.1       222.7        10.2           22.3       -12.1
``fb_frame``    fall   ss            183.7       193.7        17.5           42.3       -24.8
``fb_frame``    fall   ff            184.3       217.2        10.2           22.8       -12.6
==============  =====  ======  ===========  ==========  ==========  =============  ==========
