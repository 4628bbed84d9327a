# Written by flow/pdn.tcl from the bump pattern of the power grid.
[power]
sources.VDD = [["M9", 13.580, 7.580], ["M9", 13.580, 10.580], ["M9", 13.580, 13.580], ["M9", 13.580, 16.580], ["M9", 13.580, 19.580], ["M9", 13.580, 57.580], ["M9", 13.580, 60.580], ["M9", 13.580, 63.580], ["M9", 13.580, 66.580], ["M9", 13.580, 69.580], ["M9", 13.580, 107.580], ["M9", 13.580, 110.580], ["M9", 13.580, 113.580], ["M9", 13.580, 116.580], ["M9", 13.580, 119.580], ["M9", 63.580, 7.580], ["M9", 63.580, 10.580], ["M9", 63.580, 13.580], ["M9", 63.580, 16.580], ["M9", 63.580, 19.580], ["M9", 63.580, 57.580], ["M9", 63.580, 60.580], ["M9", 63.580, 63.580], ["M9", 63.580, 66.580], ["M9", 63.580, 69.580], ["M9", 63.580, 107.580], ["M9", 63.580, 110.580], ["M9", 63.580, 113.580], ["M9", 63.580, 116.580], ["M9", 63.580, 119.580], ["M9", 113.580, 7.580], ["M9", 113.580, 10.580], ["M9", 113.580, 13.580], ["M9", 113.580, 16.580], ["M9", 113.580, 19.580], ["M9", 113.580, 57.580], ["M9", 113.580, 60.580], ["M9", 113.580, 63.580], ["M9", 113.580, 66.580], ["M9", 113.580, 69.580], ["M9", 113.580, 107.580], ["M9", 113.580, 110.580], ["M9", 113.580, 113.580], ["M9", 113.580, 116.580], ["M9", 113.580, 119.580], ["M9", 163.580, 7.580], ["M9", 163.580, 10.580], ["M9", 163.580, 13.580], ["M9", 163.580, 16.580], ["M9", 163.580, 19.580], ["M9", 163.580, 57.580], ["M9", 163.580, 60.580], ["M9", 163.580, 63.580], ["M9", 163.580, 66.580], ["M9", 163.580, 69.580], ["M9", 163.580, 107.580], ["M9", 163.580, 110.580], ["M9", 163.580, 113.580], ["M9", 163.580, 116.580], ["M9", 163.580, 119.580], ["M9", 213.580, 7.580], ["M9", 213.580, 10.580], ["M9", 213.580, 13.580], ["M9", 213.580, 16.580], ["M9", 213.580, 19.580], ["M9", 213.580, 57.580], ["M9", 213.580, 60.580], ["M9", 213.580, 63.580], ["M9", 213.580, 66.580], ["M9", 213.580, 69.580], ["M9", 213.580, 107.580], ["M9", 213.580, 110.580], ["M9", 213.580, 113.580], ["M9", 213.580, 116.580], ["M9", 213.580, 119.580]]
sources.VSS = [["M9", 38.580, 32.580], ["M9", 38.580, 35.580], ["M9", 38.580, 38.580], ["M9", 38.580, 41.580], ["M9", 38.580, 44.580], ["M9", 38.580, 82.580], ["M9", 38.580, 85.580], ["M9", 38.580, 88.580], ["M9", 38.580, 91.580], ["M9", 38.580, 94.580], ["M9", 38.580, 132.580], ["M9", 38.580, 135.580], ["M9", 38.580, 138.580], ["M9", 38.580, 141.580], ["M9", 38.580, 144.580], ["M9", 88.580, 32.580], ["M9", 88.580, 35.580], ["M9", 88.580, 38.580], ["M9", 88.580, 41.580], ["M9", 88.580, 44.580], ["M9", 88.580, 82.580], ["M9", 88.580, 85.580], ["M9", 88.580, 88.580], ["M9", 88.580, 91.580], ["M9", 88.580, 94.580], ["M9", 88.580, 132.580], ["M9", 88.580, 135.580], ["M9", 88.580, 138.580], ["M9", 88.580, 141.580], ["M9", 88.580, 144.580], ["M9", 138.580, 32.580], ["M9", 138.580, 35.580], ["M9", 138.580, 38.580], ["M9", 138.580, 41.580], ["M9", 138.580, 44.580], ["M9", 138.580, 82.580], ["M9", 138.580, 85.580], ["M9", 138.580, 88.580], ["M9", 138.580, 91.580], ["M9", 138.580, 94.580], ["M9", 138.580, 132.580], ["M9", 138.580, 135.580], ["M9", 138.580, 138.580], ["M9", 138.580, 141.580], ["M9", 138.580, 144.580], ["M9", 188.580, 32.580], ["M9", 188.580, 35.580], ["M9", 188.580, 38.580], ["M9", 188.580, 41.580], ["M9", 188.580, 44.580], ["M9", 188.580, 82.580], ["M9", 188.580, 85.580], ["M9", 188.580, 88.580], ["M9", 188.580, 91.580], ["M9", 188.580, 94.580], ["M9", 188.580, 132.580], ["M9", 188.580, 135.580], ["M9", 188.580, 138.580], ["M9", 188.580, 141.580], ["M9", 188.580, 144.580]]
