Feedback lane table
===================

Written by scripts/lane_table.tcl (make checks) on the layout of run outline_r2 (flow of commit 705e4d5).
Measured on commit d46273f, 2026-12-26 16:33 UTC, from deneb_dpd.def with parasitics extracted from 113329 routed nets.
Times are in ps. The difference is the pin-to-D data delay less the fb_clk arrival at the flop.

==============  =====  ======  ===========  ==========  ==========  =============  ==========
lane            edge   corner  setup slack  hold slack  data delay  clock arrival  difference
==============  =====  ======  ===========  ==========  ==========  =============  ==========
``fb_lane[0]``  rise   ss            178.8       215.8        19.1           36.4       -17.3
``fb_lane[0]``  rise   ff            182.7       226.2        11.2           19.9        -8.8
``fb_lane[0]``  fall   ss            176.4       201.2        19.1           36.7       -17.6
``fb_lane[0]``  fall   ff            180.7       220.8        11.2           20.3        -9.1
``fb_lane[1]``  rise   ss            179.0       215.7        19.0           36.4       -17.5
``fb_lane[1]``  rise   ff            182.8       226.1        11.1           20.0        -8.9
``fb_lane[1]``  fall   ss            176.5       201.2        19.0           36.6       -17.6
``fb_lane[1]``  fall   ff            180.7       220.9        11.1           20.2        -9.1
``fb_lane[2]``  rise   ss            179.2       215.4        18.9           36.6       -17.6
``fb_lane[2]``  rise   ff            183.0       225.9        11.1           20.2        -9.0
``fb_lane[2]``  fall   ss            176.8       200.8        19.0           36.9       -17.9
``fb_lane[2]``  fall   ff            181.0       220.5        11.1           20.5        -9.4
``fb_lane[3]``  rise   ss            179.1       215.5        19.1           36.6       -17.6
``fb_lane[3]``  rise   ff            183.0       225.8        11.2           20.2        -9.1
``fb_lane[3]``  fall   ss            176.7       200.9        19.1           37.0       -17.8
``fb_lane[3]``  fall   ff            181.0       220.5        11.2           20.6        -9.4
``fb_lane[4]``  rise   ss            180.7       214.1        17.8           36.7       -19.0
``fb_lane[4]``  rise   ff            183.9       225.0        10.4           20.3        -9.9
``fb_lane[4]``  fall   ss            178.2       199.4        17.8           37.1       -19.3
``fb_lane[4]``  fall   ff            182.0       219.5        10.4           20.8       -10.3
``fb_lane[5]``  rise   ss            180.0       214.6        18.3           36.8       -18.4
``fb_lane[5]``  rise   ff            183.6       225.2        10.8           20.4        -9.6
``fb_lane[5]``  fall   ss            177.7       199.8        18.3           37.2       -18.9
``fb_lane[5]``  fall   ff            181.8       219.7        10.7           20.8       -10.1
``fb_lane[6]``  rise   ss            181.3       213.5        17.3           36.8       -19.5
``fb_lane[6]``  rise   ff            184.3       224.6        10.1           20.4       -10.3
``fb_lane[6]``  fall   ss            178.7       198.9        17.4           37.1       -19.8
``fb_lane[6]``  fall   ff            182.3       219.2        10.1           20.8       -10.6
``fb_frame``    rise   ss            181.1       213.7        17.5           36.9       -19.3
``fb_frame``    rise   ff            184.2       224.6        10.3           20.5       -10.2
``fb_frame``    fall   ss            178.5       199.1        17.6           37.2       -19.6
``fb_frame``    fall   ff            182.3       219.2        10.3           20.8       -10.6
==============  =====  ======  ===========  ==========  ==========  =============  ==========
