# Written by flow/pdn.tcl from the bump pattern of the power grid.
[power]
sources.VDD = [["M9", 4.540, 13.980], ["M9", 4.540, 16.980], ["M9", 4.540, 19.980], ["M9", 4.540, 22.980], ["M9", 4.540, 25.980], ["M9", 8.540, 13.980], ["M9", 8.540, 16.980], ["M9", 8.540, 19.980], ["M9", 8.540, 22.980], ["M9", 8.540, 25.980], ["M9", 12.540, 13.980], ["M9", 12.540, 16.980], ["M9", 12.540, 19.980], ["M9", 12.540, 22.980], ["M9", 12.540, 25.980], ["M9", 16.540, 13.980], ["M9", 16.540, 16.980], ["M9", 16.540, 19.980], ["M9", 16.540, 22.980], ["M9", 16.540, 25.980], ["M9", 4.540, 63.980], ["M9", 4.540, 66.980], ["M9", 4.540, 69.980], ["M9", 4.540, 72.980], ["M9", 4.540, 75.980], ["M9", 8.540, 63.980], ["M9", 8.540, 66.980], ["M9", 8.540, 69.980], ["M9", 8.540, 72.980], ["M9", 8.540, 75.980], ["M9", 12.540, 63.980], ["M9", 12.540, 66.980], ["M9", 12.540, 69.980], ["M9", 12.540, 72.980], ["M9", 12.540, 75.980], ["M9", 16.540, 63.980], ["M9", 16.540, 66.980], ["M9", 16.540, 69.980], ["M9", 16.540, 72.980], ["M9", 16.540, 75.980], ["M9", 4.540, 113.980], ["M9", 4.540, 116.980], ["M9", 4.540, 119.980], ["M9", 4.540, 122.980], ["M9", 4.540, 125.980], ["M9", 8.540, 113.980], ["M9", 8.540, 116.980], ["M9", 8.540, 119.980], ["M9", 8.540, 122.980], ["M9", 8.540, 125.980], ["M9", 12.540, 113.980], ["M9", 12.540, 116.980], ["M9", 12.540, 119.980], ["M9", 12.540, 122.980], ["M9", 12.540, 125.980], ["M9", 16.540, 113.980], ["M9", 16.540, 116.980], ["M9", 16.540, 119.980], ["M9", 16.540, 122.980], ["M9", 16.540, 125.980], ["M9", 54.540, 13.980], ["M9", 54.540, 16.980], ["M9", 54.540, 19.980], ["M9", 54.540, 22.980], ["M9", 54.540, 25.980], ["M9", 58.540, 13.980], ["M9", 58.540, 16.980], ["M9", 58.540, 19.980], ["M9", 58.540, 22.980], ["M9", 58.540, 25.980], ["M9", 62.540, 13.980], ["M9", 62.540, 16.980], ["M9", 62.540, 19.980], ["M9", 62.540, 22.980], ["M9", 62.540, 25.980], ["M9", 66.540, 13.980], ["M9", 66.540, 16.980], ["M9", 66.540, 19.980], ["M9", 66.540, 22.980], ["M9", 66.540, 25.980], ["M9", 54.540, 63.980], ["M9", 54.540, 66.980], ["M9", 54.540, 69.980], ["M9", 54.540, 72.980], ["M9", 54.540, 75.980], ["M9", 58.540, 63.980], ["M9", 58.540, 66.980], ["M9", 58.540, 69.980], ["M9", 58.540, 72.980], ["M9", 58.540, 75.980], ["M9", 62.540, 63.980], ["M9", 62.540, 66.980], ["M9", 62.540, 69.980], ["M9", 62.540, 72.980], ["M9", 62.540, 75.980], ["M9", 66.540, 63.980], ["M9", 66.540, 66.980], ["M9", 66.540, 69.980], ["M9", 66.540, 72.980], ["M9", 66.540, 75.980], ["M9", 54.540, 113.980], ["M9", 54.540, 116.980], ["M9", 54.540, 119.980], ["M9", 54.540, 122.980], ["M9", 54.540, 125.980], ["M9", 58.540, 113.980], ["M9", 58.540, 116.980], ["M9", 58.540, 119.980], ["M9", 58.540, 122.980], ["M9", 58.540, 125.980], ["M9", 62.540, 113.980], ["M9", 62.540, 116.980], ["M9", 62.540, 119.980], ["M9", 62.540, 122.980], ["M9", 62.540, 125.980], ["M9", 66.540, 113.980], ["M9", 66.540, 116.980], ["M9", 66.540, 119.980], ["M9", 66.540, 122.980], ["M9", 66.540, 125.980], ["M9", 104.540, 13.980], ["M9", 104.540, 16.980], ["M9", 104.540, 19.980], ["M9", 104.540, 22.980], ["M9", 104.540, 25.980], ["M9", 108.540, 13.980], ["M9", 108.540, 16.980], ["M9", 108.540, 19.980], ["M9", 108.540, 22.980], ["M9", 108.540, 25.980], ["M9", 112.540, 13.980], ["M9", 112.540, 16.980], ["M9", 112.540, 19.980], ["M9", 112.540, 22.980], ["M9", 112.540, 25.980], ["M9", 116.540, 13.980], ["M9", 116.540, 16.980], ["M9", 116.540, 19.980], ["M9", 116.540, 22.980], ["M9", 116.540, 25.980], ["M9", 104.540, 63.980], ["M9", 104.540, 66.980], ["M9", 104.540, 69.980], ["M9", 104.540, 72.980], ["M9", 104.540, 75.980], ["M9", 108.540, 63.980], ["M9", 108.540, 66.980], ["M9", 108.540, 69.980], ["M9", 108.540, 72.980], ["M9", 108.540, 75.980], ["M9", 112.540, 63.980], ["M9", 112.540, 66.980], ["M9", 112.540, 69.980], ["M9", 112.540, 72.980], ["M9", 112.540, 75.980], ["M9", 116.540, 63.980], ["M9", 116.540, 66.980], ["M9", 116.540, 69.980], ["M9", 116.540, 72.980], ["M9", 116.540, 75.980], ["M9", 104.540, 113.980], ["M9", 104.540, 116.980], ["M9", 104.540, 119.980], ["M9", 104.540, 122.980], ["M9", 104.540, 125.980], ["M9", 108.540, 113.980], ["M9", 108.540, 116.980], ["M9", 108.540, 119.980], ["M9", 108.540, 122.980], ["M9", 108.540, 125.980], ["M9", 112.540, 113.980], ["M9", 112.540, 116.980], ["M9", 112.540, 119.980], ["M9", 112.540, 122.980], ["M9", 112.540, 125.980], ["M9", 116.540, 113.980], ["M9", 116.540, 116.980], ["M9", 116.540, 119.980], ["M9", 116.540, 122.980], ["M9", 116.540, 125.980], ["M9", 154.540, 13.980], ["M9", 154.540, 16.980], ["M9", 154.540, 19.980], ["M9", 154.540, 22.980], ["M9", 154.540, 25.980], ["M9", 158.540, 13.980], ["M9", 158.540, 16.980], ["M9", 158.540, 19.980], ["M9", 158.540, 22.980], ["M9", 158.540, 25.980], ["M9", 162.540, 13.980], ["M9", 162.540, 16.980], ["M9", 162.540, 19.980], ["M9", 162.540, 22.980], ["M9", 162.540, 25.980], ["M9", 166.540, 13.980], ["M9", 166.540, 16.980], ["M9", 166.540, 19.980], ["M9", 166.540, 22.980], ["M9", 166.540, 25.980], ["M9", 154.540, 63.980], ["M9", 154.540, 66.980], ["M9", 154.540, 69.980], ["M9", 154.540, 72.980], ["M9", 154.540, 75.980], ["M9", 158.540, 63.980], ["M9", 158.540, 66.980], ["M9", 158.540, 69.980], ["M9", 158.540, 72.980], ["M9", 158.540, 75.980], ["M9", 162.540, 63.980], ["M9", 162.540, 66.980], ["M9", 162.540, 69.980], ["M9", 162.540, 72.980], ["M9", 162.540, 75.980], ["M9", 166.540, 63.980], ["M9", 166.540, 66.980], ["M9", 166.540, 69.980], ["M9", 166.540, 72.980], ["M9", 166.540, 75.980], ["M9", 154.540, 113.980], ["M9", 154.540, 116.980], ["M9", 154.540, 119.980], ["M9", 154.540, 122.980], ["M9", 154.540, 125.980], ["M9", 158.540, 113.980], ["M9", 158.540, 116.980], ["M9", 158.540, 119.980], ["M9", 158.540, 122.980], ["M9", 158.540, 125.980], ["M9", 162.540, 113.980], ["M9", 162.540, 116.980], ["M9", 162.540, 119.980], ["M9", 162.540, 122.980], ["M9", 162.540, 125.980], ["M9", 166.540, 113.980], ["M9", 166.540, 116.980], ["M9", 166.540, 119.980], ["M9", 166.540, 122.980], ["M9", 166.540, 125.980], ["M9", 204.540, 13.980], ["M9", 204.540, 16.980], ["M9", 204.540, 19.980], ["M9", 204.540, 22.980], ["M9", 204.540, 25.980], ["M9", 208.540, 13.980], ["M9", 208.540, 16.980], ["M9", 208.540, 19.980], ["M9", 208.540, 22.980], ["M9", 208.540, 25.980], ["M9", 212.540, 13.980], ["M9", 212.540, 16.980], ["M9", 212.540, 19.980], ["M9", 212.540, 22.980], ["M9", 212.540, 25.980], ["M9", 216.540, 13.980], ["M9", 216.540, 16.980], ["M9", 216.540, 19.980], ["M9", 216.540, 22.980], ["M9", 216.540, 25.980], ["M9", 204.540, 63.980], ["M9", 204.540, 66.980], ["M9", 204.540, 69.980], ["M9", 204.540, 72.980], ["M9", 204.540, 75.980], ["M9", 208.540, 63.980], ["M9", 208.540, 66.980], ["M9", 208.540, 69.980], ["M9", 208.540, 72.980], ["M9", 208.540, 75.980], ["M9", 212.540, 63.980], ["M9", 212.540, 66.980], ["M9", 212.540, 69.980], ["M9", 212.540, 72.980], ["M9", 212.540, 75.980], ["M9", 216.540, 63.980], ["M9", 216.540, 66.980], ["M9", 216.540, 69.980], ["M9", 216.540, 72.980], ["M9", 216.540, 75.980], ["M9", 204.540, 113.980], ["M9", 204.540, 116.980], ["M9", 204.540, 119.980], ["M9", 204.540, 122.980], ["M9", 204.540, 125.980], ["M9", 208.540, 113.980], ["M9", 208.540, 116.980], ["M9", 208.540, 119.980], ["M9", 208.540, 122.980], ["M9", 208.540, 125.980], ["M9", 212.540, 113.980], ["M9", 212.540, 116.980], ["M9", 212.540, 119.980], ["M9", 212.540, 122.980], ["M9", 212.540, 125.980], ["M9", 216.540, 113.980], ["M9", 216.540, 116.980], ["M9", 216.540, 119.980], ["M9", 216.540, 122.980], ["M9", 216.540, 125.980]]
sources.VSS = [["M9", 29.540, 38.980], ["M9", 29.540, 41.980], ["M9", 29.540, 44.980], ["M9", 29.540, 47.980], ["M9", 29.540, 50.980], ["M9", 33.540, 38.980], ["M9", 33.540, 41.980], ["M9", 33.540, 44.980], ["M9", 33.540, 47.980], ["M9", 33.540, 50.980], ["M9", 37.540, 38.980], ["M9", 37.540, 41.980], ["M9", 37.540, 44.980], ["M9", 37.540, 47.980], ["M9", 37.540, 50.980], ["M9", 41.540, 38.980], ["M9", 41.540, 41.980], ["M9", 41.540, 44.980], ["M9", 41.540, 47.980], ["M9", 41.540, 50.980], ["M9", 29.540, 88.980], ["M9", 29.540, 91.980], ["M9", 29.540, 94.980], ["M9", 29.540, 97.980], ["M9", 29.540, 100.980], ["M9", 33.540, 88.980], ["M9", 33.540, 91.980], ["M9", 33.540, 94.980], ["M9", 33.540, 97.980], ["M9", 33.540, 100.980], ["M9", 37.540, 88.980], ["M9", 37.540, 91.980], ["M9", 37.540, 94.980], ["M9", 37.540, 97.980], ["M9", 37.540, 100.980], ["M9", 41.540, 88.980], ["M9", 41.540, 91.980], ["M9", 41.540, 94.980], ["M9", 41.540, 97.980], ["M9", 41.540, 100.980], ["M9", 29.540, 138.980], ["M9", 29.540, 141.980], ["M9", 29.540, 144.980], ["M9", 29.540, 147.980], ["M9", 29.540, 150.980], ["M9", 33.540, 138.980], ["M9", 33.540, 141.980], ["M9", 33.540, 144.980], ["M9", 33.540, 147.980], ["M9", 33.540, 150.980], ["M9", 37.540, 138.980], ["M9", 37.540, 141.980], ["M9", 37.540, 144.980], ["M9", 37.540, 147.980], ["M9", 37.540, 150.980], ["M9", 41.540, 138.980], ["M9", 41.540, 141.980], ["M9", 41.540, 144.980], ["M9", 41.540, 147.980], ["M9", 41.540, 150.980], ["M9", 79.540, 38.980], ["M9", 79.540, 41.980], ["M9", 79.540, 44.980], ["M9", 79.540, 47.980], ["M9", 79.540, 50.980], ["M9", 83.540, 38.980], ["M9", 83.540, 41.980], ["M9", 83.540, 44.980], ["M9", 83.540, 47.980], ["M9", 83.540, 50.980], ["M9", 87.540, 38.980], ["M9", 87.540, 41.980], ["M9", 87.540, 44.980], ["M9", 87.540, 47.980], ["M9", 87.540, 50.980], ["M9", 91.540, 38.980], ["M9", 91.540, 41.980], ["M9", 91.540, 44.980], ["M9", 91.540, 47.980], ["M9", 91.540, 50.980], ["M9", 79.540, 88.980], ["M9", 79.540, 91.980], ["M9", 79.540, 94.980], ["M9", 79.540, 97.980], ["M9", 79.540, 100.980], ["M9", 83.540, 88.980], ["M9", 83.540, 91.980], ["M9", 83.540, 94.980], ["M9", 83.540, 97.980], ["M9", 83.540, 100.980], ["M9", 87.540, 88.980], ["M9", 87.540, 91.980], ["M9", 87.540, 94.980], ["M9", 87.540, 97.980], ["M9", 87.540, 100.980], ["M9", 91.540, 88.980], ["M9", 91.540, 91.980], ["M9", 91.540, 94.980], ["M9", 91.540, 97.980], ["M9", 91.540, 100.980], ["M9", 79.540, 138.980], ["M9", 79.540, 141.980], ["M9", 79.540, 144.980], ["M9", 79.540, 147.980], ["M9", 79.540, 150.980], ["M9", 83.540, 138.980], ["M9", 83.540, 141.980], ["M9", 83.540, 144.980], ["M9", 83.540, 147.980], ["M9", 83.540, 150.980], ["M9", 87.540, 138.980], ["M9", 87.540, 141.980], ["M9", 87.540, 144.980], ["M9", 87.540, 147.980], ["M9", 87.540, 150.980], ["M9", 91.540, 138.980], ["M9", 91.540, 141.980], ["M9", 91.540, 144.980], ["M9", 91.540, 147.980], ["M9", 91.540, 150.980], ["M9", 129.540, 38.980], ["M9", 129.540, 41.980], ["M9", 129.540, 44.980], ["M9", 129.540, 47.980], ["M9", 129.540, 50.980], ["M9", 133.540, 38.980], ["M9", 133.540, 41.980], ["M9", 133.540, 44.980], ["M9", 133.540, 47.980], ["M9", 133.540, 50.980], ["M9", 137.540, 38.980], ["M9", 137.540, 41.980], ["M9", 137.540, 44.980], ["M9", 137.540, 47.980], ["M9", 137.540, 50.980], ["M9", 141.540, 38.980], ["M9", 141.540, 41.980], ["M9", 141.540, 44.980], ["M9", 141.540, 47.980], ["M9", 141.540, 50.980], ["M9", 129.540, 88.980], ["M9", 129.540, 91.980], ["M9", 129.540, 94.980], ["M9", 129.540, 97.980], ["M9", 129.540, 100.980], ["M9", 133.540, 88.980], ["M9", 133.540, 91.980], ["M9", 133.540, 94.980], ["M9", 133.540, 97.980], ["M9", 133.540, 100.980], ["M9", 137.540, 88.980], ["M9", 137.540, 91.980], ["M9", 137.540, 94.980], ["M9", 137.540, 97.980], ["M9", 137.540, 100.980], ["M9", 141.540, 88.980], ["M9", 141.540, 91.980], ["M9", 141.540, 94.980], ["M9", 141.540, 97.980], ["M9", 141.540, 100.980], ["M9", 129.540, 138.980], ["M9", 129.540, 141.980], ["M9", 129.540, 144.980], ["M9", 129.540, 147.980], ["M9", 129.540, 150.980], ["M9", 133.540, 138.980], ["M9", 133.540, 141.980], ["M9", 133.540, 144.980], ["M9", 133.540, 147.980], ["M9", 133.540, 150.980], ["M9", 137.540, 138.980], ["M9", 137.540, 141.980], ["M9", 137.540, 144.980], ["M9", 137.540, 147.980], ["M9", 137.540, 150.980], ["M9", 141.540, 138.980], ["M9", 141.540, 141.980], ["M9", 141.540, 144.980], ["M9", 141.540, 147.980], ["M9", 141.540, 150.980], ["M9", 179.540, 38.980], ["M9", 179.540, 41.980], ["M9", 179.540, 44.980], ["M9", 179.540, 47.980], ["M9", 179.540, 50.980], ["M9", 183.540, 38.980], ["M9", 183.540, 41.980], ["M9", 183.540, 44.980], ["M9", 183.540, 47.980], ["M9", 183.540, 50.980], ["M9", 187.540, 38.980], ["M9", 187.540, 41.980], ["M9", 187.540, 44.980], ["M9", 187.540, 47.980], ["M9", 187.540, 50.980], ["M9", 191.540, 38.980], ["M9", 191.540, 41.980], ["M9", 191.540, 44.980], ["M9", 191.540, 47.980], ["M9", 191.540, 50.980], ["M9", 179.540, 88.980], ["M9", 179.540, 91.980], ["M9", 179.540, 94.980], ["M9", 179.540, 97.980], ["M9", 179.540, 100.980], ["M9", 183.540, 88.980], ["M9", 183.540, 91.980], ["M9", 183.540, 94.980], ["M9", 183.540, 97.980], ["M9", 183.540, 100.980], ["M9", 187.540, 88.980], ["M9", 187.540, 91.980], ["M9", 187.540, 94.980], ["M9", 187.540, 97.980], ["M9", 187.540, 100.980], ["M9", 191.540, 88.980], ["M9", 191.540, 91.980], ["M9", 191.540, 94.980], ["M9", 191.540, 97.980], ["M9", 191.540, 100.980], ["M9", 179.540, 138.980], ["M9", 179.540, 141.980], ["M9", 179.540, 144.980], ["M9", 179.540, 147.980], ["M9", 179.540, 150.980], ["M9", 183.540, 138.980], ["M9", 183.540, 141.980], ["M9", 183.540, 144.980], ["M9", 183.540, 147.980], ["M9", 183.540, 150.980], ["M9", 187.540, 138.980], ["M9", 187.540, 141.980], ["M9", 187.540, 144.980], ["M9", 187.540, 147.980], ["M9", 187.540, 150.980], ["M9", 191.540, 138.980], ["M9", 191.540, 141.980], ["M9", 191.540, 144.980], ["M9", 191.540, 147.980], ["M9", 191.540, 150.980], ["M9", 229.540, 38.980], ["M9", 229.540, 41.980], ["M9", 229.540, 44.980], ["M9", 229.540, 47.980], ["M9", 229.540, 50.980], ["M9", 233.540, 38.980], ["M9", 233.540, 41.980], ["M9", 233.540, 44.980], ["M9", 233.540, 47.980], ["M9", 233.540, 50.980], ["M9", 237.540, 38.980], ["M9", 237.540, 41.980], ["M9", 237.540, 44.980], ["M9", 237.540, 47.980], ["M9", 237.540, 50.980], ["M9", 241.540, 38.980], ["M9", 241.540, 41.980], ["M9", 241.540, 44.980], ["M9", 241.540, 47.980], ["M9", 241.540, 50.980], ["M9", 229.540, 88.980], ["M9", 229.540, 91.980], ["M9", 229.540, 94.980], ["M9", 229.540, 97.980], ["M9", 229.540, 100.980], ["M9", 233.540, 88.980], ["M9", 233.540, 91.980], ["M9", 233.540, 94.980], ["M9", 233.540, 97.980], ["M9", 233.540, 100.980], ["M9", 237.540, 88.980], ["M9", 237.540, 91.980], ["M9", 237.540, 94.980], ["M9", 237.540, 97.980], ["M9", 237.540, 100.980], ["M9", 241.540, 88.980], ["M9", 241.540, 91.980], ["M9", 241.540, 94.980], ["M9", 241.540, 97.980], ["M9", 241.540, 100.980], ["M9", 229.540, 138.980], ["M9", 229.540, 141.980], ["M9", 229.540, 144.980], ["M9", 229.540, 147.980], ["M9", 229.540, 150.980], ["M9", 233.540, 138.980], ["M9", 233.540, 141.980], ["M9", 233.540, 144.980], ["M9", 233.540, 147.980], ["M9", 233.540, 150.980], ["M9", 237.540, 138.980], ["M9", 237.540, 141.980], ["M9", 237.540, 144.980], ["M9", 237.540, 147.980], ["M9", 237.540, 150.980], ["M9", 241.540, 138.980], ["M9", 241.540, 141.980], ["M9", 241.540, 144.980], ["M9", 241.540, 147.980], ["M9", 241.540, 150.980]]
