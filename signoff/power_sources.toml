# Written by flow/pdn.tcl from the bump pattern of the power grid.
[power]
sources.VDD = [["M9", 8.530, 16.550], ["M9", 8.530, 19.550], ["M9", 8.530, 22.550], ["M9", 8.530, 25.550], ["M9", 8.530, 28.550], ["M9", 12.530, 16.550], ["M9", 12.530, 19.550], ["M9", 12.530, 22.550], ["M9", 12.530, 25.550], ["M9", 12.530, 28.550], ["M9", 16.530, 16.550], ["M9", 16.530, 19.550], ["M9", 16.530, 22.550], ["M9", 16.530, 25.550], ["M9", 16.530, 28.550], ["M9", 20.530, 16.550], ["M9", 20.530, 19.550], ["M9", 20.530, 22.550], ["M9", 20.530, 25.550], ["M9", 20.530, 28.550], ["M9", 8.530, 66.550], ["M9", 8.530, 69.550], ["M9", 8.530, 72.550], ["M9", 8.530, 75.550], ["M9", 8.530, 78.550], ["M9", 12.530, 66.550], ["M9", 12.530, 69.550], ["M9", 12.530, 72.550], ["M9", 12.530, 75.550], ["M9", 12.530, 78.550], ["M9", 16.530, 66.550], ["M9", 16.530, 69.550], ["M9", 16.530, 72.550], ["M9", 16.530, 75.550], ["M9", 16.530, 78.550], ["M9", 20.530, 66.550], ["M9", 20.530, 69.550], ["M9", 20.530, 72.550], ["M9", 20.530, 75.550], ["M9", 20.530, 78.550], ["M9", 8.530, 116.550], ["M9", 8.530, 119.550], ["M9", 8.530, 122.550], ["M9", 8.530, 125.550], ["M9", 8.530, 128.550], ["M9", 12.530, 116.550], ["M9", 12.530, 119.550], ["M9", 12.530, 122.550], ["M9", 12.530, 125.550], ["M9", 12.530, 128.550], ["M9", 16.530, 116.550], ["M9", 16.530, 119.550], ["M9", 16.530, 122.550], ["M9", 16.530, 125.550], ["M9", 16.530, 128.550], ["M9", 20.530, 116.550], ["M9", 20.530, 119.550], ["M9", 20.530, 122.550], ["M9", 20.530, 125.550], ["M9", 20.530, 128.550], ["M9", 58.530, 16.550], ["M9", 58.530, 19.550], ["M9", 58.530, 22.550], ["M9", 58.530, 25.550], ["M9", 58.530, 28.550], ["M9", 62.530, 16.550], ["M9", 62.530, 19.550], ["M9", 62.530, 22.550], ["M9", 62.530, 25.550], ["M9", 62.530, 28.550], ["M9", 66.530, 16.550], ["M9", 66.530, 19.550], ["M9", 66.530, 22.550], ["M9", 66.530, 25.550], ["M9", 66.530, 28.550], ["M9", 70.530, 16.550], ["M9", 70.530, 19.550], ["M9", 70.530, 22.550], ["M9", 70.530, 25.550], ["M9", 70.530, 28.550], ["M9", 58.530, 66.550], ["M9", 58.530, 69.550], ["M9", 58.530, 72.550], ["M9", 58.530, 75.550], ["M9", 58.530, 78.550], ["M9", 62.530, 66.550], ["M9", 62.530, 69.550], ["M9", 62.530, 72.550], ["M9", 62.530, 75.550], ["M9", 62.530, 78.550], ["M9", 66.530, 66.550], ["M9", 66.530, 69.550], ["M9", 66.530, 72.550], ["M9", 66.530, 75.550], ["M9", 66.530, 78.550], ["M9", 70.530, 66.550], ["M9", 70.530, 69.550], ["M9", 70.530, 72.550], ["M9", 70.530, 75.550], ["M9", 70.530, 78.550], ["M9", 58.530, 116.550], ["M9", 58.530, 119.550], ["M9", 58.530, 122.550], ["M9", 58.530, 125.550], ["M9", 58.530, 128.550], ["M9", 62.530, 116.550], ["M9", 62.530, 119.550], ["M9", 62.530, 122.550], ["M9", 62.530, 125.550], ["M9", 62.530, 128.550], ["M9", 66.530, 116.550], ["M9", 66.530, 119.550], ["M9", 66.530, 122.550], ["M9", 66.530, 125.550], ["M9", 66.530, 128.550], ["M9", 70.530, 116.550], ["M9", 70.530, 119.550], ["M9", 70.530, 122.550], ["M9", 70.530, 125.550], ["M9", 70.530, 128.550], ["M9", 108.530, 16.550], ["M9", 108.530, 19.550], ["M9", 108.530, 22.550], ["M9", 108.530, 25.550], ["M9", 108.530, 28.550], ["M9", 112.530, 16.550], ["M9", 112.530, 19.550], ["M9", 112.530, 22.550], ["M9", 112.530, 25.550], ["M9", 112.530, 28.550], ["M9", 116.530, 16.550], ["M9", 116.530, 19.550], ["M9", 116.530, 22.550], ["M9", 116.530, 25.550], ["M9", 116.530, 28.550], ["M9", 120.530, 16.550], ["M9", 120.530, 19.550], ["M9", 120.530, 22.550], ["M9", 120.530, 25.550], ["M9", 120.530, 28.550], ["M9", 108.530, 66.550], ["M9", 108.530, 69.550], ["M9", 108.530, 72.550], ["M9", 108.530, 75.550], ["M9", 108.530, 78.550], ["M9", 112.530, 66.550], ["M9", 112.530, 69.550], ["M9", 112.530, 72.550], ["M9", 112.530, 75.550], ["M9", 112.530, 78.550], ["M9", 116.530, 66.550], ["M9", 116.530, 69.550], ["M9", 116.530, 72.550], ["M9", 116.530, 75.550], ["M9", 116.530, 78.550], ["M9", 120.530, 66.550], ["M9", 120.530, 69.550], ["M9", 120.530, 72.550], ["M9", 120.530, 75.550], ["M9", 120.530, 78.550], ["M9", 108.530, 116.550], ["M9", 108.530, 119.550], ["M9", 108.530, 122.550], ["M9", 108.530, 125.550], ["M9", 108.530, 128.550], ["M9", 112.530, 116.550], ["M9", 112.530, 119.550], ["M9", 112.530, 122.550], ["M9", 112.530, 125.550], ["M9", 112.530, 128.550], ["M9", 116.530, 116.550], ["M9", 116.530, 119.550], ["M9", 116.530, 122.550], ["M9", 116.530, 125.550], ["M9", 116.530, 128.550], ["M9", 120.530, 116.550], ["M9", 120.530, 119.550], ["M9", 120.530, 122.550], ["M9", 120.530, 125.550], ["M9", 120.530, 128.550], ["M9", 158.530, 16.550], ["M9", 158.530, 19.550], ["M9", 158.530, 22.550], ["M9", 158.530, 25.550], ["M9", 158.530, 28.550], ["M9", 162.530, 16.550], ["M9", 162.530, 19.550], ["M9", 162.530, 22.550], ["M9", 162.530, 25.550], ["M9", 162.530, 28.550], ["M9", 166.530, 16.550], ["M9", 166.530, 19.550], ["M9", 166.530, 22.550], ["M9", 166.530, 25.550], ["M9", 166.530, 28.550], ["M9", 170.530, 16.550], ["M9", 170.530, 19.550], ["M9", 170.530, 22.550], ["M9", 170.530, 25.550], ["M9", 170.530, 28.550], ["M9", 158.530, 66.550], ["M9", 158.530, 69.550], ["M9", 158.530, 72.550], ["M9", 158.530, 75.550], ["M9", 158.530, 78.550], ["M9", 162.530, 66.550], ["M9", 162.530, 69.550], ["M9", 162.530, 72.550], ["M9", 162.530, 75.550], ["M9", 162.530, 78.550], ["M9", 166.530, 66.550], ["M9", 166.530, 69.550], ["M9", 166.530, 72.550], ["M9", 166.530, 75.550], ["M9", 166.530, 78.550], ["M9", 170.530, 66.550], ["M9", 170.530, 69.550], ["M9", 170.530, 72.550], ["M9", 170.530, 75.550], ["M9", 170.530, 78.550], ["M9", 158.530, 116.550], ["M9", 158.530, 119.550], ["M9", 158.530, 122.550], ["M9", 158.530, 125.550], ["M9", 158.530, 128.550], ["M9", 162.530, 116.550], ["M9", 162.530, 119.550], ["M9", 162.530, 122.550], ["M9", 162.530, 125.550], ["M9", 162.530, 128.550], ["M9", 166.530, 116.550], ["M9", 166.530, 119.550], ["M9", 166.530, 122.550], ["M9", 166.530, 125.550], ["M9", 166.530, 128.550], ["M9", 170.530, 116.550], ["M9", 170.530, 119.550], ["M9", 170.530, 122.550], ["M9", 170.530, 125.550], ["M9", 170.530, 128.550], ["M9", 208.530, 16.550], ["M9", 208.530, 19.550], ["M9", 208.530, 22.550], ["M9", 208.530, 25.550], ["M9", 208.530, 28.550], ["M9", 212.530, 16.550], ["M9", 212.530, 19.550], ["M9", 212.530, 22.550], ["M9", 212.530, 25.550], ["M9", 212.530, 28.550], ["M9", 216.530, 16.550], ["M9", 216.530, 19.550], ["M9", 216.530, 22.550], ["M9", 216.530, 25.550], ["M9", 216.530, 28.550], ["M9", 220.530, 16.550], ["M9", 220.530, 19.550], ["M9", 220.530, 22.550], ["M9", 220.530, 25.550], ["M9", 220.530, 28.550], ["M9", 208.530, 66.550], ["M9", 208.530, 69.550], ["M9", 208.530, 72.550], ["M9", 208.530, 75.550], ["M9", 208.530, 78.550], ["M9", 212.530, 66.550], ["M9", 212.530, 69.550], ["M9", 212.530, 72.550], ["M9", 212.530, 75.550], ["M9", 212.530, 78.550], ["M9", 216.530, 66.550], ["M9", 216.530, 69.550], ["M9", 216.530, 72.550], ["M9", 216.530, 75.550], ["M9", 216.530, 78.550], ["M9", 220.530, 66.550], ["M9", 220.530, 69.550], ["M9", 220.530, 72.550], ["M9", 220.530, 75.550], ["M9", 220.530, 78.550], ["M9", 208.530, 116.550], ["M9", 208.530, 119.550], ["M9", 208.530, 122.550], ["M9", 208.530, 125.550], ["M9", 208.530, 128.550], ["M9", 212.530, 116.550], ["M9", 212.530, 119.550], ["M9", 212.530, 122.550], ["M9", 212.530, 125.550], ["M9", 212.530, 128.550], ["M9", 216.530, 116.550], ["M9", 216.530, 119.550], ["M9", 216.530, 122.550], ["M9", 216.530, 125.550], ["M9", 216.530, 128.550], ["M9", 220.530, 116.550], ["M9", 220.530, 119.550], ["M9", 220.530, 122.550], ["M9", 220.530, 125.550], ["M9", 220.530, 128.550]]
sources.VSS = [["M9", 33.530, 41.550], ["M9", 33.530, 44.550], ["M9", 33.530, 47.550], ["M9", 33.530, 50.550], ["M9", 33.530, 53.550], ["M9", 37.530, 41.550], ["M9", 37.530, 44.550], ["M9", 37.530, 47.550], ["M9", 37.530, 50.550], ["M9", 37.530, 53.550], ["M9", 41.530, 41.550], ["M9", 41.530, 44.550], ["M9", 41.530, 47.550], ["M9", 41.530, 50.550], ["M9", 41.530, 53.550], ["M9", 45.530, 41.550], ["M9", 45.530, 44.550], ["M9", 45.530, 47.550], ["M9", 45.530, 50.550], ["M9", 45.530, 53.550], ["M9", 33.530, 91.550], ["M9", 33.530, 94.550], ["M9", 33.530, 97.550], ["M9", 33.530, 100.550], ["M9", 33.530, 103.550], ["M9", 37.530, 91.550], ["M9", 37.530, 94.550], ["M9", 37.530, 97.550], ["M9", 37.530, 100.550], ["M9", 37.530, 103.550], ["M9", 41.530, 91.550], ["M9", 41.530, 94.550], ["M9", 41.530, 97.550], ["M9", 41.530, 100.550], ["M9", 41.530, 103.550], ["M9", 45.530, 91.550], ["M9", 45.530, 94.550], ["M9", 45.530, 97.550], ["M9", 45.530, 100.550], ["M9", 45.530, 103.550], ["M9", 33.530, 141.550], ["M9", 33.530, 144.550], ["M9", 33.530, 147.550], ["M9", 33.530, 150.550], ["M9", 33.530, 153.550], ["M9", 37.530, 141.550], ["M9", 37.530, 144.550], ["M9", 37.530, 147.550], ["M9", 37.530, 150.550], ["M9", 37.530, 153.550], ["M9", 41.530, 141.550], ["M9", 41.530, 144.550], ["M9", 41.530, 147.550], ["M9", 41.530, 150.550], ["M9", 41.530, 153.550], ["M9", 45.530, 141.550], ["M9", 45.530, 144.550], ["M9", 45.530, 147.550], ["M9", 45.530, 150.550], ["M9", 45.530, 153.550], ["M9", 83.530, 41.550], ["M9", 83.530, 44.550], ["M9", 83.530, 47.550], ["M9", 83.530, 50.550], ["M9", 83.530, 53.550], ["M9", 87.530, 41.550], ["M9", 87.530, 44.550], ["M9", 87.530, 47.550], ["M9", 87.530, 50.550], ["M9", 87.530, 53.550], ["M9", 91.530, 41.550], ["M9", 91.530, 44.550], ["M9", 91.530, 47.550], ["M9", 91.530, 50.550], ["M9", 91.530, 53.550], ["M9", 95.530, 41.550], ["M9", 95.530, 44.550], ["M9", 95.530, 47.550], ["M9", 95.530, 50.550], ["M9", 95.530, 53.550], ["M9", 83.530, 91.550], ["M9", 83.530, 94.550], ["M9", 83.530, 97.550], ["M9", 83.530, 100.550], ["M9", 83.530, 103.550], ["M9", 87.530, 91.550], ["M9", 87.530, 94.550], ["M9", 87.530, 97.550], ["M9", 87.530, 100.550], ["M9", 87.530, 103.550], ["M9", 91.530, 91.550], ["M9", 91.530, 94.550], ["M9", 91.530, 97.550], ["M9", 91.530, 100.550], ["M9", 91.530, 103.550], ["M9", 95.530, 91.550], ["M9", 95.530, 94.550], ["M9", 95.530, 97.550], ["M9", 95.530, 100.550], ["M9", 95.530, 103.550], ["M9", 83.530, 141.550], ["M9", 83.530, 144.550], ["M9", 83.530, 147.550], ["M9", 83.530, 150.550], ["M9", 83.530, 153.550], ["M9", 87.530, 141.550], ["M9", 87.530, 144.550], ["M9", 87.530, 147.550], ["M9", 87.530, 150.550], ["M9", 87.530, 153.550], ["M9", 91.530, 141.550], ["M9", 91.530, 144.550], ["M9", 91.530, 147.550], ["M9", 91.530, 150.550], ["M9", 91.530, 153.550], ["M9", 95.530, 141.550], ["M9", 95.530, 144.550], ["M9", 95.530, 147.550], ["M9", 95.530, 150.550], ["M9", 95.530, 153.550], ["M9", 133.530, 41.550], ["M9", 133.530, 44.550], ["M9", 133.530, 47.550], ["M9", 133.530, 50.550], ["M9", 133.530, 53.550], ["M9", 137.530, 41.550], ["M9", 137.530, 44.550], ["M9", 137.530, 47.550], ["M9", 137.530, 50.550], ["M9", 137.530, 53.550], ["M9", 141.530, 41.550], ["M9", 141.530, 44.550], ["M9", 141.530, 47.550], ["M9", 141.530, 50.550], ["M9", 141.530, 53.550], ["M9", 145.530, 41.550], ["M9", 145.530, 44.550], ["M9", 145.530, 47.550], ["M9", 145.530, 50.550], ["M9", 145.530, 53.550], ["M9", 133.530, 91.550], ["M9", 133.530, 94.550], ["M9", 133.530, 97.550], ["M9", 133.530, 100.550], ["M9", 133.530, 103.550], ["M9", 137.530, 91.550], ["M9", 137.530, 94.550], ["M9", 137.530, 97.550], ["M9", 137.530, 100.550], ["M9", 137.530, 103.550], ["M9", 141.530, 91.550], ["M9", 141.530, 94.550], ["M9", 141.530, 97.550], ["M9", 141.530, 100.550], ["M9", 141.530, 103.550], ["M9", 145.530, 91.550], ["M9", 145.530, 94.550], ["M9", 145.530, 97.550], ["M9", 145.530, 100.550], ["M9", 145.530, 103.550], ["M9", 133.530, 141.550], ["M9", 133.530, 144.550], ["M9", 133.530, 147.550], ["M9", 133.530, 150.550], ["M9", 133.530, 153.550], ["M9", 137.530, 141.550], ["M9", 137.530, 144.550], ["M9", 137.530, 147.550], ["M9", 137.530, 150.550], ["M9", 137.530, 153.550], ["M9", 141.530, 141.550], ["M9", 141.530, 144.550], ["M9", 141.530, 147.550], ["M9", 141.530, 150.550], ["M9", 141.530, 153.550], ["M9", 145.530, 141.550], ["M9", 145.530, 144.550], ["M9", 145.530, 147.550], ["M9", 145.530, 150.550], ["M9", 145.530, 153.550], ["M9", 183.530, 41.550], ["M9", 183.530, 44.550], ["M9", 183.530, 47.550], ["M9", 183.530, 50.550], ["M9", 183.530, 53.550], ["M9", 187.530, 41.550], ["M9", 187.530, 44.550], ["M9", 187.530, 47.550], ["M9", 187.530, 50.550], ["M9", 187.530, 53.550], ["M9", 191.530, 41.550], ["M9", 191.530, 44.550], ["M9", 191.530, 47.550], ["M9", 191.530, 50.550], ["M9", 191.530, 53.550], ["M9", 195.530, 41.550], ["M9", 195.530, 44.550], ["M9", 195.530, 47.550], ["M9", 195.530, 50.550], ["M9", 195.530, 53.550], ["M9", 183.530, 91.550], ["M9", 183.530, 94.550], ["M9", 183.530, 97.550], ["M9", 183.530, 100.550], ["M9", 183.530, 103.550], ["M9", 187.530, 91.550], ["M9", 187.530, 94.550], ["M9", 187.530, 97.550], ["M9", 187.530, 100.550], ["M9", 187.530, 103.550], ["M9", 191.530, 91.550], ["M9", 191.530, 94.550], ["M9", 191.530, 97.550], ["M9", 191.530, 100.550], ["M9", 191.530, 103.550], ["M9", 195.530, 91.550], ["M9", 195.530, 94.550], ["M9", 195.530, 97.550], ["M9", 195.530, 100.550], ["M9", 195.530, 103.550], ["M9", 183.530, 141.550], ["M9", 183.530, 144.550], ["M9", 183.530, 147.550], ["M9", 183.530, 150.550], ["M9", 183.530, 153.550], ["M9", 187.530, 141.550], ["M9", 187.530, 144.550], ["M9", 187.530, 147.550], ["M9", 187.530, 150.550], ["M9", 187.530, 153.550], ["M9", 191.530, 141.550], ["M9", 191.530, 144.550], ["M9", 191.530, 147.550], ["M9", 191.530, 150.550], ["M9", 191.530, 153.550], ["M9", 195.530, 141.550], ["M9", 195.530, 144.550], ["M9", 195.530, 147.550], ["M9", 195.530, 150.550], ["M9", 195.530, 153.550], ["M9", 233.530, 41.550], ["M9", 233.530, 44.550], ["M9", 233.530, 47.550], ["M9", 233.530, 50.550], ["M9", 233.530, 53.550], ["M9", 237.530, 41.550], ["M9", 237.530, 44.550], ["M9", 237.530, 47.550], ["M9", 237.530, 50.550], ["M9", 237.530, 53.550], ["M9", 241.530, 41.550], ["M9", 241.530, 44.550], ["M9", 241.530, 47.550], ["M9", 241.530, 50.550], ["M9", 241.530, 53.550], ["M9", 245.530, 41.550], ["M9", 245.530, 44.550], ["M9", 245.530, 47.550], ["M9", 245.530, 50.550], ["M9", 245.530, 53.550], ["M9", 233.530, 91.550], ["M9", 233.530, 94.550], ["M9", 233.530, 97.550], ["M9", 233.530, 100.550], ["M9", 233.530, 103.550], ["M9", 237.530, 91.550], ["M9", 237.530, 94.550], ["M9", 237.530, 97.550], ["M9", 237.530, 100.550], ["M9", 237.530, 103.550], ["M9", 241.530, 91.550], ["M9", 241.530, 94.550], ["M9", 241.530, 97.550], ["M9", 241.530, 100.550], ["M9", 241.530, 103.550], ["M9", 245.530, 91.550], ["M9", 245.530, 94.550], ["M9", 245.530, 97.550], ["M9", 245.530, 100.550], ["M9", 245.530, 103.550], ["M9", 233.530, 141.550], ["M9", 233.530, 144.550], ["M9", 233.530, 147.550], ["M9", 233.530, 150.550], ["M9", 233.530, 153.550], ["M9", 237.530, 141.550], ["M9", 237.530, 144.550], ["M9", 237.530, 147.550], ["M9", 237.530, 150.550], ["M9", 237.530, 153.550], ["M9", 241.530, 141.550], ["M9", 241.530, 144.550], ["M9", 241.530, 147.550], ["M9", 241.530, 150.550], ["M9", 241.530, 153.550], ["M9", 245.530, 141.550], ["M9", 245.530, 144.550], ["M9", 245.530, 147.550], ["M9", 245.530, 150.550], ["M9", 245.530, 153.550]]
