# Written by flow/pdn.tcl from the bump pattern of the power grid.
[power]
sources.VDD = [["M9", 13.990, 4.050], ["M9", 13.990, 7.050], ["M9", 13.990, 10.050], ["M9", 13.990, 13.050], ["M9", 13.990, 16.050], ["M9", 17.990, 4.050], ["M9", 17.990, 7.050], ["M9", 17.990, 10.050], ["M9", 17.990, 13.050], ["M9", 17.990, 16.050], ["M9", 21.990, 4.050], ["M9", 21.990, 7.050], ["M9", 21.990, 10.050], ["M9", 21.990, 13.050], ["M9", 21.990, 16.050], ["M9", 25.990, 4.050], ["M9", 25.990, 7.050], ["M9", 25.990, 10.050], ["M9", 25.990, 13.050], ["M9", 25.990, 16.050], ["M9", 13.990, 54.050], ["M9", 13.990, 57.050], ["M9", 13.990, 60.050], ["M9", 13.990, 63.050], ["M9", 13.990, 66.050], ["M9", 17.990, 54.050], ["M9", 17.990, 57.050], ["M9", 17.990, 60.050], ["M9", 17.990, 63.050], ["M9", 17.990, 66.050], ["M9", 21.990, 54.050], ["M9", 21.990, 57.050], ["M9", 21.990, 60.050], ["M9", 21.990, 63.050], ["M9", 21.990, 66.050], ["M9", 25.990, 54.050], ["M9", 25.990, 57.050], ["M9", 25.990, 60.050], ["M9", 25.990, 63.050], ["M9", 25.990, 66.050], ["M9", 13.990, 104.050], ["M9", 13.990, 107.050], ["M9", 13.990, 110.050], ["M9", 13.990, 113.050], ["M9", 13.990, 116.050], ["M9", 17.990, 104.050], ["M9", 17.990, 107.050], ["M9", 17.990, 110.050], ["M9", 17.990, 113.050], ["M9", 17.990, 116.050], ["M9", 21.990, 104.050], ["M9", 21.990, 107.050], ["M9", 21.990, 110.050], ["M9", 21.990, 113.050], ["M9", 21.990, 116.050], ["M9", 25.990, 104.050], ["M9", 25.990, 107.050], ["M9", 25.990, 110.050], ["M9", 25.990, 113.050], ["M9", 25.990, 116.050], ["M9", 13.990, 154.050], ["M9", 13.990, 157.050], ["M9", 13.990, 160.050], ["M9", 13.990, 163.050], ["M9", 13.990, 166.050], ["M9", 17.990, 154.050], ["M9", 17.990, 157.050], ["M9", 17.990, 160.050], ["M9", 17.990, 163.050], ["M9", 17.990, 166.050], ["M9", 21.990, 154.050], ["M9", 21.990, 157.050], ["M9", 21.990, 160.050], ["M9", 21.990, 163.050], ["M9", 21.990, 166.050], ["M9", 25.990, 154.050], ["M9", 25.990, 157.050], ["M9", 25.990, 160.050], ["M9", 25.990, 163.050], ["M9", 25.990, 166.050], ["M9", 63.990, 4.050], ["M9", 63.990, 7.050], ["M9", 63.990, 10.050], ["M9", 63.990, 13.050], ["M9", 63.990, 16.050], ["M9", 67.990, 4.050], ["M9", 67.990, 7.050], ["M9", 67.990, 10.050], ["M9", 67.990, 13.050], ["M9", 67.990, 16.050], ["M9", 71.990, 4.050], ["M9", 71.990, 7.050], ["M9", 71.990, 10.050], ["M9", 71.990, 13.050], ["M9", 71.990, 16.050], ["M9", 75.990, 4.050], ["M9", 75.990, 7.050], ["M9", 75.990, 10.050], ["M9", 75.990, 13.050], ["M9", 75.990, 16.050], ["M9", 63.990, 54.050], ["M9", 63.990, 57.050], ["M9", 63.990, 60.050], ["M9", 63.990, 63.050], ["M9", 63.990, 66.050], ["M9", 67.990, 54.050], ["M9", 67.990, 57.050], ["M9", 67.990, 60.050], ["M9", 67.990, 63.050], ["M9", 67.990, 66.050], ["M9", 71.990, 54.050], ["M9", 71.990, 57.050], ["M9", 71.990, 60.050], ["M9", 71.990, 63.050], ["M9", 71.990, 66.050], ["M9", 75.990, 54.050], ["M9", 75.990, 57.050], ["M9", 75.990, 60.050], ["M9", 75.990, 63.050], ["M9", 75.990, 66.050], ["M9", 63.990, 104.050], ["M9", 63.990, 107.050], ["M9", 63.990, 110.050], ["M9", 63.990, 113.050], ["M9", 63.990, 116.050], ["M9", 67.990, 104.050], ["M9", 67.990, 107.050], ["M9", 67.990, 110.050], ["M9", 67.990, 113.050], ["M9", 67.990, 116.050], ["M9", 71.990, 104.050], ["M9", 71.990, 107.050], ["M9", 71.990, 110.050], ["M9", 71.990, 113.050], ["M9", 71.990, 116.050], ["M9", 75.990, 104.050], ["M9", 75.990, 107.050], ["M9", 75.990, 110.050], ["M9", 75.990, 113.050], ["M9", 75.990, 116.050], ["M9", 63.990, 154.050], ["M9", 63.990, 157.050], ["M9", 63.990, 160.050], ["M9", 63.990, 163.050], ["M9", 63.990, 166.050], ["M9", 67.990, 154.050], ["M9", 67.990, 157.050], ["M9", 67.990, 160.050], ["M9", 67.990, 163.050], ["M9", 67.990, 166.050], ["M9", 71.990, 154.050], ["M9", 71.990, 157.050], ["M9", 71.990, 160.050], ["M9", 71.990, 163.050], ["M9", 71.990, 166.050], ["M9", 75.990, 154.050], ["M9", 75.990, 157.050], ["M9", 75.990, 160.050], ["M9", 75.990, 163.050], ["M9", 75.990, 166.050], ["M9", 113.990, 4.050], ["M9", 113.990, 7.050], ["M9", 113.990, 10.050], ["M9", 113.990, 13.050], ["M9", 113.990, 16.050], ["M9", 117.990, 4.050], ["M9", 117.990, 7.050], ["M9", 117.990, 10.050], ["M9", 117.990, 13.050], ["M9", 117.990, 16.050], ["M9", 121.990, 4.050], ["M9", 121.990, 7.050], ["M9", 121.990, 10.050], ["M9", 121.990, 13.050], ["M9", 121.990, 16.050], ["M9", 125.990, 4.050], ["M9", 125.990, 7.050], ["M9", 125.990, 10.050], ["M9", 125.990, 13.050], ["M9", 125.990, 16.050], ["M9", 113.990, 54.050], ["M9", 113.990, 57.050], ["M9", 113.990, 60.050], ["M9", 113.990, 63.050], ["M9", 113.990, 66.050], ["M9", 117.990, 54.050], ["M9", 117.990, 57.050], ["M9", 117.990, 60.050], ["M9", 117.990, 63.050], ["M9", 117.990, 66.050], ["M9", 121.990, 54.050], ["M9", 121.990, 57.050], ["M9", 121.990, 60.050], ["M9", 121.990, 63.050], ["M9", 121.990, 66.050], ["M9", 125.990, 54.050], ["M9", 125.990, 57.050], ["M9", 125.990, 60.050], ["M9", 125.990, 63.050], ["M9", 125.990, 66.050], ["M9", 113.990, 104.050], ["M9", 113.990, 107.050], ["M9", 113.990, 110.050], ["M9", 113.990, 113.050], ["M9", 113.990, 116.050], ["M9", 117.990, 104.050], ["M9", 117.990, 107.050], ["M9", 117.990, 110.050], ["M9", 117.990, 113.050], ["M9", 117.990, 116.050], ["M9", 121.990, 104.050], ["M9", 121.990, 107.050], ["M9", 121.990, 110.050], ["M9", 121.990, 113.050], ["M9", 121.990, 116.050], ["M9", 125.990, 104.050], ["M9", 125.990, 107.050], ["M9", 125.990, 110.050], ["M9", 125.990, 113.050], ["M9", 125.990, 116.050], ["M9", 113.990, 154.050], ["M9", 113.990, 157.050], ["M9", 113.990, 160.050], ["M9", 113.990, 163.050], ["M9", 113.990, 166.050], ["M9", 117.990, 154.050], ["M9", 117.990, 157.050], ["M9", 117.990, 160.050], ["M9", 117.990, 163.050], ["M9", 117.990, 166.050], ["M9", 121.990, 154.050], ["M9", 121.990, 157.050], ["M9", 121.990, 160.050], ["M9", 121.990, 163.050], ["M9", 121.990, 166.050], ["M9", 125.990, 154.050], ["M9", 125.990, 157.050], ["M9", 125.990, 160.050], ["M9", 125.990, 163.050], ["M9", 125.990, 166.050], ["M9", 163.990, 4.050], ["M9", 163.990, 7.050], ["M9", 163.990, 10.050], ["M9", 163.990, 13.050], ["M9", 163.990, 16.050], ["M9", 167.990, 4.050], ["M9", 167.990, 7.050], ["M9", 167.990, 10.050], ["M9", 167.990, 13.050], ["M9", 167.990, 16.050], ["M9", 171.990, 4.050], ["M9", 171.990, 7.050], ["M9", 171.990, 10.050], ["M9", 171.990, 13.050], ["M9", 171.990, 16.050], ["M9", 175.990, 4.050], ["M9", 175.990, 7.050], ["M9", 175.990, 10.050], ["M9", 175.990, 13.050], ["M9", 175.990, 16.050], ["M9", 163.990, 54.050], ["M9", 163.990, 57.050], ["M9", 163.990, 60.050], ["M9", 163.990, 63.050], ["M9", 163.990, 66.050], ["M9", 167.990, 54.050], ["M9", 167.990, 57.050], ["M9", 167.990, 60.050], ["M9", 167.990, 63.050], ["M9", 167.990, 66.050], ["M9", 171.990, 54.050], ["M9", 171.990, 57.050], ["M9", 171.990, 60.050], ["M9", 171.990, 63.050], ["M9", 171.990, 66.050], ["M9", 175.990, 54.050], ["M9", 175.990, 57.050], ["M9", 175.990, 60.050], ["M9", 175.990, 63.050], ["M9", 175.990, 66.050], ["M9", 163.990, 104.050], ["M9", 163.990, 107.050], ["M9", 163.990, 110.050], ["M9", 163.990, 113.050], ["M9", 163.990, 116.050], ["M9", 167.990, 104.050], ["M9", 167.990, 107.050], ["M9", 167.990, 110.050], ["M9", 167.990, 113.050], ["M9", 167.990, 116.050], ["M9", 171.990, 104.050], ["M9", 171.990, 107.050], ["M9", 171.990, 110.050], ["M9", 171.990, 113.050], ["M9", 171.990, 116.050], ["M9", 175.990, 104.050], ["M9", 175.990, 107.050], ["M9", 175.990, 110.050], ["M9", 175.990, 113.050], ["M9", 175.990, 116.050], ["M9", 163.990, 154.050], ["M9", 163.990, 157.050], ["M9", 163.990, 160.050], ["M9", 163.990, 163.050], ["M9", 163.990, 166.050], ["M9", 167.990, 154.050], ["M9", 167.990, 157.050], ["M9", 167.990, 160.050], ["M9", 167.990, 163.050], ["M9", 167.990, 166.050], ["M9", 171.990, 154.050], ["M9", 171.990, 157.050], ["M9", 171.990, 160.050], ["M9", 171.990, 163.050], ["M9", 171.990, 166.050], ["M9", 175.990, 154.050], ["M9", 175.990, 157.050], ["M9", 175.990, 160.050], ["M9", 175.990, 163.050], ["M9", 175.990, 166.050], ["M9", 213.990, 4.050], ["M9", 213.990, 7.050], ["M9", 213.990, 10.050], ["M9", 213.990, 13.050], ["M9", 213.990, 16.050], ["M9", 217.990, 4.050], ["M9", 217.990, 7.050], ["M9", 217.990, 10.050], ["M9", 217.990, 13.050], ["M9", 217.990, 16.050], ["M9", 221.990, 4.050], ["M9", 221.990, 7.050], ["M9", 221.990, 10.050], ["M9", 221.990, 13.050], ["M9", 221.990, 16.050], ["M9", 225.990, 4.050], ["M9", 225.990, 7.050], ["M9", 225.990, 10.050], ["M9", 225.990, 13.050], ["M9", 225.990, 16.050], ["M9", 213.990, 54.050], ["M9", 213.990, 57.050], ["M9", 213.990, 60.050], ["M9", 213.990, 63.050], ["M9", 213.990, 66.050], ["M9", 217.990, 54.050], ["M9", 217.990, 57.050], ["M9", 217.990, 60.050], ["M9", 217.990, 63.050], ["M9", 217.990, 66.050], ["M9", 221.990, 54.050], ["M9", 221.990, 57.050], ["M9", 221.990, 60.050], ["M9", 221.990, 63.050], ["M9", 221.990, 66.050], ["M9", 225.990, 54.050], ["M9", 225.990, 57.050], ["M9", 225.990, 60.050], ["M9", 225.990, 63.050], ["M9", 225.990, 66.050], ["M9", 213.990, 104.050], ["M9", 213.990, 107.050], ["M9", 213.990, 110.050], ["M9", 213.990, 113.050], ["M9", 213.990, 116.050], ["M9", 217.990, 104.050], ["M9", 217.990, 107.050], ["M9", 217.990, 110.050], ["M9", 217.990, 113.050], ["M9", 217.990, 116.050], ["M9", 221.990, 104.050], ["M9", 221.990, 107.050], ["M9", 221.990, 110.050], ["M9", 221.990, 113.050], ["M9", 221.990, 116.050], ["M9", 225.990, 104.050], ["M9", 225.990, 107.050], ["M9", 225.990, 110.050], ["M9", 225.990, 113.050], ["M9", 225.990, 116.050], ["M9", 213.990, 154.050], ["M9", 213.990, 157.050], ["M9", 213.990, 160.050], ["M9", 213.990, 163.050], ["M9", 213.990, 166.050], ["M9", 217.990, 154.050], ["M9", 217.990, 157.050], ["M9", 217.990, 160.050], ["M9", 217.990, 163.050], ["M9", 217.990, 166.050], ["M9", 221.990, 154.050], ["M9", 221.990, 157.050], ["M9", 221.990, 160.050], ["M9", 221.990, 163.050], ["M9", 221.990, 166.050], ["M9", 225.990, 154.050], ["M9", 225.990, 157.050], ["M9", 225.990, 160.050], ["M9", 225.990, 163.050], ["M9", 225.990, 166.050]]
sources.VSS = [["M9", 38.990, 29.050], ["M9", 38.990, 32.050], ["M9", 38.990, 35.050], ["M9", 38.990, 38.050], ["M9", 38.990, 41.050], ["M9", 42.990, 29.050], ["M9", 42.990, 32.050], ["M9", 42.990, 35.050], ["M9", 42.990, 38.050], ["M9", 42.990, 41.050], ["M9", 46.990, 29.050], ["M9", 46.990, 32.050], ["M9", 46.990, 35.050], ["M9", 46.990, 38.050], ["M9", 46.990, 41.050], ["M9", 50.990, 29.050], ["M9", 50.990, 32.050], ["M9", 50.990, 35.050], ["M9", 50.990, 38.050], ["M9", 50.990, 41.050], ["M9", 38.990, 79.050], ["M9", 38.990, 82.050], ["M9", 38.990, 85.050], ["M9", 38.990, 88.050], ["M9", 38.990, 91.050], ["M9", 42.990, 79.050], ["M9", 42.990, 82.050], ["M9", 42.990, 85.050], ["M9", 42.990, 88.050], ["M9", 42.990, 91.050], ["M9", 46.990, 79.050], ["M9", 46.990, 82.050], ["M9", 46.990, 85.050], ["M9", 46.990, 88.050], ["M9", 46.990, 91.050], ["M9", 50.990, 79.050], ["M9", 50.990, 82.050], ["M9", 50.990, 85.050], ["M9", 50.990, 88.050], ["M9", 50.990, 91.050], ["M9", 38.990, 129.050], ["M9", 38.990, 132.050], ["M9", 38.990, 135.050], ["M9", 38.990, 138.050], ["M9", 38.990, 141.050], ["M9", 42.990, 129.050], ["M9", 42.990, 132.050], ["M9", 42.990, 135.050], ["M9", 42.990, 138.050], ["M9", 42.990, 141.050], ["M9", 46.990, 129.050], ["M9", 46.990, 132.050], ["M9", 46.990, 135.050], ["M9", 46.990, 138.050], ["M9", 46.990, 141.050], ["M9", 50.990, 129.050], ["M9", 50.990, 132.050], ["M9", 50.990, 135.050], ["M9", 50.990, 138.050], ["M9", 50.990, 141.050], ["M9", 88.990, 29.050], ["M9", 88.990, 32.050], ["M9", 88.990, 35.050], ["M9", 88.990, 38.050], ["M9", 88.990, 41.050], ["M9", 92.990, 29.050], ["M9", 92.990, 32.050], ["M9", 92.990, 35.050], ["M9", 92.990, 38.050], ["M9", 92.990, 41.050], ["M9", 96.990, 29.050], ["M9", 96.990, 32.050], ["M9", 96.990, 35.050], ["M9", 96.990, 38.050], ["M9", 96.990, 41.050], ["M9", 100.990, 29.050], ["M9", 100.990, 32.050], ["M9", 100.990, 35.050], ["M9", 100.990, 38.050], ["M9", 100.990, 41.050], ["M9", 88.990, 79.050], ["M9", 88.990, 82.050], ["M9", 88.990, 85.050], ["M9", 88.990, 88.050], ["M9", 88.990, 91.050], ["M9", 92.990, 79.050], ["M9", 92.990, 82.050], ["M9", 92.990, 85.050], ["M9", 92.990, 88.050], ["M9", 92.990, 91.050], ["M9", 96.990, 79.050], ["M9", 96.990, 82.050], ["M9", 96.990, 85.050], ["M9", 96.990, 88.050], ["M9", 96.990, 91.050], ["M9", 100.990, 79.050], ["M9", 100.990, 82.050], ["M9", 100.990, 85.050], ["M9", 100.990, 88.050], ["M9", 100.990, 91.050], ["M9", 88.990, 129.050], ["M9", 88.990, 132.050], ["M9", 88.990, 135.050], ["M9", 88.990, 138.050], ["M9", 88.990, 141.050], ["M9", 92.990, 129.050], ["M9", 92.990, 132.050], ["M9", 92.990, 135.050], ["M9", 92.990, 138.050], ["M9", 92.990, 141.050], ["M9", 96.990, 129.050], ["M9", 96.990, 132.050], ["M9", 96.990, 135.050], ["M9", 96.990, 138.050], ["M9", 96.990, 141.050], ["M9", 100.990, 129.050], ["M9", 100.990, 132.050], ["M9", 100.990, 135.050], ["M9", 100.990, 138.050], ["M9", 100.990, 141.050], ["M9", 138.990, 29.050], ["M9", 138.990, 32.050], ["M9", 138.990, 35.050], ["M9", 138.990, 38.050], ["M9", 138.990, 41.050], ["M9", 142.990, 29.050], ["M9", 142.990, 32.050], ["M9", 142.990, 35.050], ["M9", 142.990, 38.050], ["M9", 142.990, 41.050], ["M9", 146.990, 29.050], ["M9", 146.990, 32.050], ["M9", 146.990, 35.050], ["M9", 146.990, 38.050], ["M9", 146.990, 41.050], ["M9", 150.990, 29.050], ["M9", 150.990, 32.050], ["M9", 150.990, 35.050], ["M9", 150.990, 38.050], ["M9", 150.990, 41.050], ["M9", 138.990, 79.050], ["M9", 138.990, 82.050], ["M9", 138.990, 85.050], ["M9", 138.990, 88.050], ["M9", 138.990, 91.050], ["M9", 142.990, 79.050], ["M9", 142.990, 82.050], ["M9", 142.990, 85.050], ["M9", 142.990, 88.050], ["M9", 142.990, 91.050], ["M9", 146.990, 79.050], ["M9", 146.990, 82.050], ["M9", 146.990, 85.050], ["M9", 146.990, 88.050], ["M9", 146.990, 91.050], ["M9", 150.990, 79.050], ["M9", 150.990, 82.050], ["M9", 150.990, 85.050], ["M9", 150.990, 88.050], ["M9", 150.990, 91.050], ["M9", 138.990, 129.050], ["M9", 138.990, 132.050], ["M9", 138.990, 135.050], ["M9", 138.990, 138.050], ["M9", 138.990, 141.050], ["M9", 142.990, 129.050], ["M9", 142.990, 132.050], ["M9", 142.990, 135.050], ["M9", 142.990, 138.050], ["M9", 142.990, 141.050], ["M9", 146.990, 129.050], ["M9", 146.990, 132.050], ["M9", 146.990, 135.050], ["M9", 146.990, 138.050], ["M9", 146.990, 141.050], ["M9", 150.990, 129.050], ["M9", 150.990, 132.050], ["M9", 150.990, 135.050], ["M9", 150.990, 138.050], ["M9", 150.990, 141.050], ["M9", 188.990, 29.050], ["M9", 188.990, 32.050], ["M9", 188.990, 35.050], ["M9", 188.990, 38.050], ["M9", 188.990, 41.050], ["M9", 192.990, 29.050], ["M9", 192.990, 32.050], ["M9", 192.990, 35.050], ["M9", 192.990, 38.050], ["M9", 192.990, 41.050], ["M9", 196.990, 29.050], ["M9", 196.990, 32.050], ["M9", 196.990, 35.050], ["M9", 196.990, 38.050], ["M9", 196.990, 41.050], ["M9", 200.990, 29.050], ["M9", 200.990, 32.050], ["M9", 200.990, 35.050], ["M9", 200.990, 38.050], ["M9", 200.990, 41.050], ["M9", 188.990, 79.050], ["M9", 188.990, 82.050], ["M9", 188.990, 85.050], ["M9", 188.990, 88.050], ["M9", 188.990, 91.050], ["M9", 192.990, 79.050], ["M9", 192.990, 82.050], ["M9", 192.990, 85.050], ["M9", 192.990, 88.050], ["M9", 192.990, 91.050], ["M9", 196.990, 79.050], ["M9", 196.990, 82.050], ["M9", 196.990, 85.050], ["M9", 196.990, 88.050], ["M9", 196.990, 91.050], ["M9", 200.990, 79.050], ["M9", 200.990, 82.050], ["M9", 200.990, 85.050], ["M9", 200.990, 88.050], ["M9", 200.990, 91.050], ["M9", 188.990, 129.050], ["M9", 188.990, 132.050], ["M9", 188.990, 135.050], ["M9", 188.990, 138.050], ["M9", 188.990, 141.050], ["M9", 192.990, 129.050], ["M9", 192.990, 132.050], ["M9", 192.990, 135.050], ["M9", 192.990, 138.050], ["M9", 192.990, 141.050], ["M9", 196.990, 129.050], ["M9", 196.990, 132.050], ["M9", 196.990, 135.050], ["M9", 196.990, 138.050], ["M9", 196.990, 141.050], ["M9", 200.990, 129.050], ["M9", 200.990, 132.050], ["M9", 200.990, 135.050], ["M9", 200.990, 138.050], ["M9", 200.990, 141.050], ["M9", 238.990, 29.050], ["M9", 238.990, 32.050], ["M9", 238.990, 35.050], ["M9", 238.990, 38.050], ["M9", 238.990, 41.050], ["M9", 242.990, 29.050], ["M9", 242.990, 32.050], ["M9", 242.990, 35.050], ["M9", 242.990, 38.050], ["M9", 242.990, 41.050], ["M9", 246.990, 29.050], ["M9", 246.990, 32.050], ["M9", 246.990, 35.050], ["M9", 246.990, 38.050], ["M9", 246.990, 41.050], ["M9", 250.990, 29.050], ["M9", 250.990, 32.050], ["M9", 250.990, 35.050], ["M9", 250.990, 38.050], ["M9", 250.990, 41.050], ["M9", 238.990, 79.050], ["M9", 238.990, 82.050], ["M9", 238.990, 85.050], ["M9", 238.990, 88.050], ["M9", 238.990, 91.050], ["M9", 242.990, 79.050], ["M9", 242.990, 82.050], ["M9", 242.990, 85.050], ["M9", 242.990, 88.050], ["M9", 242.990, 91.050], ["M9", 246.990, 79.050], ["M9", 246.990, 82.050], ["M9", 246.990, 85.050], ["M9", 246.990, 88.050], ["M9", 246.990, 91.050], ["M9", 250.990, 79.050], ["M9", 250.990, 82.050], ["M9", 250.990, 85.050], ["M9", 250.990, 88.050], ["M9", 250.990, 91.050], ["M9", 238.990, 129.050], ["M9", 238.990, 132.050], ["M9", 238.990, 135.050], ["M9", 238.990, 138.050], ["M9", 238.990, 141.050], ["M9", 242.990, 129.050], ["M9", 242.990, 132.050], ["M9", 242.990, 135.050], ["M9", 242.990, 138.050], ["M9", 242.990, 141.050], ["M9", 246.990, 129.050], ["M9", 246.990, 132.050], ["M9", 246.990, 135.050], ["M9", 246.990, 138.050], ["M9", 246.990, 141.050], ["M9", 250.990, 129.050], ["M9", 250.990, 132.050], ["M9", 250.990, 135.050], ["M9", 250.990, 138.050], ["M9", 250.990, 141.050]]
