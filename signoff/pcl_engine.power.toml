# written by flow/pcl_engine/sources.tcl from the top floorplan; do not edit
[power]
sources.VDD = [["M6", 102.168, 100.257], ["M6", 102.168, 105.657], ["M6", 102.168, 111.057], ["M6", 102.168, 116.457], ["M6", 102.168, 121.857], ["M6", 102.168, 13.857], ["M6", 102.168, 19.257], ["M6", 102.168, 24.657], ["M6", 102.168, 3.057], ["M6", 102.168, 30.057], ["M6", 102.168, 35.457], ["M6", 102.168, 40.857], ["M6", 102.168, 46.257], ["M6", 102.168, 51.657], ["M6", 102.168, 57.057], ["M6", 102.168, 62.457], ["M6", 102.168, 67.857], ["M6", 102.168, 73.257], ["M6", 102.168, 78.657], ["M6", 102.168, 8.457], ["M6", 102.168, 84.057], ["M6", 102.168, 89.457], ["M6", 102.168, 94.857], ["M6", 112.968, 100.257], ["M6", 112.968, 105.657], ["M6", 112.968, 111.057], ["M6", 112.968, 116.457], ["M6", 112.968, 121.857], ["M6", 112.968, 13.857], ["M6", 112.968, 19.257], ["M6", 112.968, 24.657], ["M6", 112.968, 3.057], ["M6", 112.968, 30.057], ["M6", 112.968, 35.457], ["M6", 112.968, 40.857], ["M6", 112.968, 46.257], ["M6", 112.968, 51.657], ["M6", 112.968, 57.057], ["M6", 112.968, 62.457], ["M6", 112.968, 67.857], ["M6", 112.968, 73.257], ["M6", 112.968, 78.657], ["M6", 112.968, 8.457], ["M6", 112.968, 84.057], ["M6", 112.968, 89.457], ["M6", 112.968, 94.857], ["M6", 123.768, 100.257], ["M6", 123.768, 105.657], ["M6", 123.768, 111.057], ["M6", 123.768, 116.457], ["M6", 123.768, 121.857], ["M6", 123.768, 13.857], ["M6", 123.768, 19.257], ["M6", 123.768, 24.657], ["M6", 123.768, 3.057], ["M6", 123.768, 30.057], ["M6", 123.768, 35.457], ["M6", 123.768, 40.857], ["M6", 123.768, 46.257], ["M6", 123.768, 51.657], ["M6", 123.768, 57.057], ["M6", 123.768, 62.457], ["M6", 123.768, 67.857], ["M6", 123.768, 73.257], ["M6", 123.768, 78.657], ["M6", 123.768, 8.457], ["M6", 123.768, 84.057], ["M6", 123.768, 89.457], ["M6", 123.768, 94.857], ["M6", 134.568, 100.257], ["M6", 134.568, 105.657], ["M6", 134.568, 111.057], ["M6", 134.568, 116.457], ["M6", 134.568, 121.857], ["M6", 134.568, 13.857], ["M6", 134.568, 19.257], ["M6", 134.568, 24.657], ["M6", 134.568, 3.057], ["M6", 134.568, 30.057], ["M6", 134.568, 35.457], ["M6", 134.568, 40.857], ["M6", 134.568, 46.257], ["M6", 134.568, 51.657], ["M6", 134.568, 57.057], ["M6", 134.568, 62.457], ["M6", 134.568, 67.857], ["M6", 134.568, 73.257], ["M6", 134.568, 78.657], ["M6", 134.568, 8.457], ["M6", 134.568, 84.057], ["M6", 134.568, 89.457], ["M6", 134.568, 94.857], ["M6", 145.368, 100.257], ["M6", 145.368, 105.657], ["M6", 145.368, 111.057], ["M6", 145.368, 116.457], ["M6", 145.368, 121.857], ["M6", 145.368, 13.857], ["M6", 145.368, 19.257], ["M6", 145.368, 24.657], ["M6", 145.368, 3.057], ["M6", 145.368, 30.057], ["M6", 145.368, 35.457], ["M6", 145.368, 40.857], ["M6", 145.368, 46.257], ["M6", 145.368, 51.657], ["M6", 145.368, 57.057], ["M6", 145.368, 62.457], ["M6", 145.368, 67.857], ["M6", 145.368, 73.257], ["M6", 145.368, 78.657], ["M6", 145.368, 8.457], ["M6", 145.368, 84.057], ["M6", 145.368, 89.457], ["M6", 145.368, 94.857], ["M6", 15.768, 100.257], ["M6", 15.768, 105.657], ["M6", 15.768, 111.057], ["M6", 15.768, 116.457], ["M6", 15.768, 121.857], ["M6", 15.768, 13.857], ["M6", 15.768, 19.257], ["M6", 15.768, 24.657], ["M6", 15.768, 3.057], ["M6", 15.768, 30.057], ["M6", 15.768, 35.457], ["M6", 15.768, 40.857], ["M6", 15.768, 46.257], ["M6", 15.768, 51.657], ["M6", 15.768, 57.057], ["M6", 15.768, 62.457], ["M6", 15.768, 67.857], ["M6", 15.768, 73.257], ["M6", 15.768, 78.657], ["M6", 15.768, 8.457], ["M6", 15.768, 84.057], ["M6", 15.768, 89.457], ["M6", 15.768, 94.857], ["M6", 156.168, 100.257], ["M6", 156.168, 105.657], ["M6", 156.168, 111.057], ["M6", 156.168, 116.457], ["M6", 156.168, 121.857], ["M6", 156.168, 13.857], ["M6", 156.168, 19.257], ["M6", 156.168, 24.657], ["M6", 156.168, 3.057], ["M6", 156.168, 30.057], ["M6", 156.168, 35.457], ["M6", 156.168, 40.857], ["M6", 156.168, 46.257], ["M6", 156.168, 51.657], ["M6", 156.168, 57.057], ["M6", 156.168, 62.457], ["M6", 156.168, 67.857], ["M6", 156.168, 73.257], ["M6", 156.168, 78.657], ["M6", 156.168, 8.457], ["M6", 156.168, 84.057], ["M6", 156.168, 89.457], ["M6", 156.168, 94.857], ["M6", 26.568, 100.257], ["M6", 26.568, 105.657], ["M6", 26.568, 111.057], ["M6", 26.568, 116.457], ["M6", 26.568, 121.857], ["M6", 26.568, 13.857], ["M6", 26.568, 19.257], ["M6", 26.568, 24.657], ["M6", 26.568, 3.057], ["M6", 26.568, 30.057], ["M6", 26.568, 35.457], ["M6", 26.568, 40.857], ["M6", 26.568, 46.257], ["M6", 26.568, 51.657], ["M6", 26.568, 57.057], ["M6", 26.568, 62.457], ["M6", 26.568, 67.857], ["M6", 26.568, 73.257], ["M6", 26.568, 78.657], ["M6", 26.568, 8.457], ["M6", 26.568, 84.057], ["M6", 26.568, 89.457], ["M6", 26.568, 94.857], ["M6", 37.368, 100.257], ["M6", 37.368, 105.657], ["M6", 37.368, 111.057], ["M6", 37.368, 116.457], ["M6", 37.368, 121.857], ["M6", 37.368, 13.857], ["M6", 37.368, 19.257], ["M6", 37.368, 24.657], ["M6", 37.368, 3.057], ["M6", 37.368, 30.057], ["M6", 37.368, 35.457], ["M6", 37.368, 40.857], ["M6", 37.368, 46.257], ["M6", 37.368, 51.657], ["M6", 37.368, 57.057], ["M6", 37.368, 62.457], ["M6", 37.368, 67.857], ["M6", 37.368, 73.257], ["M6", 37.368, 78.657], ["M6", 37.368, 8.457], ["M6", 37.368, 84.057], ["M6", 37.368, 89.457], ["M6", 37.368, 94.857], ["M6", 4.968, 100.257], ["M6", 4.968, 105.657], ["M6", 4.968, 111.057], ["M6", 4.968, 116.457], ["M6", 4.968, 121.857], ["M6", 4.968, 13.857], ["M6", 4.968, 19.257], ["M6", 4.968, 24.657], ["M6", 4.968, 3.057], ["M6", 4.968, 30.057], ["M6", 4.968, 35.457], ["M6", 4.968, 40.857], ["M6", 4.968, 46.257], ["M6", 4.968, 51.657], ["M6", 4.968, 57.057], ["M6", 4.968, 62.457], ["M6", 4.968, 67.857], ["M6", 4.968, 73.257], ["M6", 4.968, 78.657], ["M6", 4.968, 8.457], ["M6", 4.968, 84.057], ["M6", 4.968, 89.457], ["M6", 4.968, 94.857], ["M6", 48.168, 100.257], ["M6", 48.168, 105.657], ["M6", 48.168, 111.057], ["M6", 48.168, 116.457], ["M6", 48.168, 121.857], ["M6", 48.168, 13.857], ["M6", 48.168, 19.257], ["M6", 48.168, 24.657], ["M6", 48.168, 3.057], ["M6", 48.168, 30.057], ["M6", 48.168, 35.457], ["M6", 48.168, 40.857], ["M6", 48.168, 46.257], ["M6", 48.168, 51.657], ["M6", 48.168, 57.057], ["M6", 48.168, 62.457], ["M6", 48.168, 67.857], ["M6", 48.168, 73.257], ["M6", 48.168, 78.657], ["M6", 48.168, 8.457], ["M6", 48.168, 84.057], ["M6", 48.168, 89.457], ["M6", 48.168, 94.857], ["M6", 58.968, 100.257], ["M6", 58.968, 105.657], ["M6", 58.968, 111.057], ["M6", 58.968, 116.457], ["M6", 58.968, 121.857], ["M6", 58.968, 13.857], ["M6", 58.968, 19.257], ["M6", 58.968, 24.657], ["M6", 58.968, 3.057], ["M6", 58.968, 30.057], ["M6", 58.968, 35.457], ["M6", 58.968, 40.857], ["M6", 58.968, 46.257], ["M6", 58.968, 51.657], ["M6", 58.968, 57.057], ["M6", 58.968, 62.457], ["M6", 58.968, 67.857], ["M6", 58.968, 73.257], ["M6", 58.968, 78.657], ["M6", 58.968, 8.457], ["M6", 58.968, 84.057], ["M6", 58.968, 89.457], ["M6", 58.968, 94.857], ["M6", 69.768, 100.257], ["M6", 69.768, 105.657], ["M6", 69.768, 111.057], ["M6", 69.768, 116.457], ["M6", 69.768, 121.857], ["M6", 69.768, 13.857], ["M6", 69.768, 19.257], ["M6", 69.768, 24.657], ["M6", 69.768, 3.057], ["M6", 69.768, 30.057], ["M6", 69.768, 35.457], ["M6", 69.768, 40.857], ["M6", 69.768, 46.257], ["M6", 69.768, 51.657], ["M6", 69.768, 57.057], ["M6", 69.768, 62.457], ["M6", 69.768, 67.857], ["M6", 69.768, 73.257], ["M6", 69.768, 78.657], ["M6", 69.768, 8.457], ["M6", 69.768, 84.057], ["M6", 69.768, 89.457], ["M6", 69.768, 94.857], ["M6", 78.096, 100.257], ["M6", 78.096, 105.657], ["M6", 78.096, 111.057], ["M6", 78.096, 116.457], ["M6", 78.096, 121.857], ["M6", 78.096, 13.857], ["M6", 78.096, 19.257], ["M6", 78.096, 24.657], ["M6", 78.096, 3.057], ["M6", 78.096, 30.057], ["M6", 78.096, 35.457], ["M6", 78.096, 40.857], ["M6", 78.096, 46.257], ["M6", 78.096, 51.657], ["M6", 78.096, 57.057], ["M6", 78.096, 62.457], ["M6", 78.096, 67.857], ["M6", 78.096, 73.257], ["M6", 78.096, 78.657], ["M6", 78.096, 8.457], ["M6", 78.096, 84.057], ["M6", 78.096, 89.457], ["M6", 78.096, 94.857], ["M6", 80.568, 100.257], ["M6", 80.568, 105.657], ["M6", 80.568, 111.057], ["M6", 80.568, 116.457], ["M6", 80.568, 121.857], ["M6", 80.568, 13.857], ["M6", 80.568, 19.257], ["M6", 80.568, 24.657], ["M6", 80.568, 3.057], ["M6", 80.568, 30.057], ["M6", 80.568, 35.457], ["M6", 80.568, 40.857], ["M6", 80.568, 46.257], ["M6", 80.568, 51.657], ["M6", 80.568, 57.057], ["M6", 80.568, 62.457], ["M6", 80.568, 67.857], ["M6", 80.568, 73.257], ["M6", 80.568, 78.657], ["M6", 80.568, 8.457], ["M6", 80.568, 84.057], ["M6", 80.568, 89.457], ["M6", 80.568, 94.857], ["M6", 91.368, 100.257], ["M6", 91.368, 105.657], ["M6", 91.368, 111.057], ["M6", 91.368, 116.457], ["M6", 91.368, 121.857], ["M6", 91.368, 13.857], ["M6", 91.368, 19.257], ["M6", 91.368, 24.657], ["M6", 91.368, 3.057], ["M6", 91.368, 30.057], ["M6", 91.368, 35.457], ["M6", 91.368, 40.857], ["M6", 91.368, 46.257], ["M6", 91.368, 51.657], ["M6", 91.368, 57.057], ["M6", 91.368, 62.457], ["M6", 91.368, 67.857], ["M6", 91.368, 73.257], ["M6", 91.368, 78.657], ["M6", 91.368, 8.457], ["M6", 91.368, 84.057], ["M6", 91.368, 89.457], ["M6", 91.368, 94.857]]
sources.VSS = [["M6", 10.368, 105.273], ["M6", 10.368, 110.673], ["M6", 10.368, 116.073], ["M6", 10.368, 121.473], ["M6", 10.368, 13.473], ["M6", 10.368, 18.873], ["M6", 10.368, 2.673], ["M6", 10.368, 24.273], ["M6", 10.368, 29.673], ["M6", 10.368, 35.073], ["M6", 10.368, 40.473], ["M6", 10.368, 45.873], ["M6", 10.368, 51.273], ["M6", 10.368, 56.673], ["M6", 10.368, 62.073], ["M6", 10.368, 67.473], ["M6", 10.368, 72.873], ["M6", 10.368, 78.273], ["M6", 10.368, 8.073], ["M6", 10.368, 83.673], ["M6", 10.368, 89.073], ["M6", 10.368, 94.473], ["M6", 10.368, 99.873], ["M6", 107.568, 105.273], ["M6", 107.568, 110.673], ["M6", 107.568, 116.073], ["M6", 107.568, 121.473], ["M6", 107.568, 13.473], ["M6", 107.568, 18.873], ["M6", 107.568, 2.673], ["M6", 107.568, 24.273], ["M6", 107.568, 29.673], ["M6", 107.568, 35.073], ["M6", 107.568, 40.473], ["M6", 107.568, 45.873], ["M6", 107.568, 51.273], ["M6", 107.568, 56.673], ["M6", 107.568, 62.073], ["M6", 107.568, 67.473], ["M6", 107.568, 72.873], ["M6", 107.568, 78.273], ["M6", 107.568, 8.073], ["M6", 107.568, 83.673], ["M6", 107.568, 89.073], ["M6", 107.568, 94.473], ["M6", 107.568, 99.873], ["M6", 118.368, 105.273], ["M6", 118.368, 110.673], ["M6", 118.368, 116.073], ["M6", 118.368, 121.473], ["M6", 118.368, 13.473], ["M6", 118.368, 18.873], ["M6", 118.368, 2.673], ["M6", 118.368, 24.273], ["M6", 118.368, 29.673], ["M6", 118.368, 35.073], ["M6", 118.368, 40.473], ["M6", 118.368, 45.873], ["M6", 118.368, 51.273], ["M6", 118.368, 56.673], ["M6", 118.368, 62.073], ["M6", 118.368, 67.473], ["M6", 118.368, 72.873], ["M6", 118.368, 78.273], ["M6", 118.368, 8.073], ["M6", 118.368, 83.673], ["M6", 118.368, 89.073], ["M6", 118.368, 94.473], ["M6", 118.368, 99.873], ["M6", 129.168, 105.273], ["M6", 129.168, 110.673], ["M6", 129.168, 116.073], ["M6", 129.168, 121.473], ["M6", 129.168, 13.473], ["M6", 129.168, 18.873], ["M6", 129.168, 2.673], ["M6", 129.168, 24.273], ["M6", 129.168, 29.673], ["M6", 129.168, 35.073], ["M6", 129.168, 40.473], ["M6", 129.168, 45.873], ["M6", 129.168, 51.273], ["M6", 129.168, 56.673], ["M6", 129.168, 62.073], ["M6", 129.168, 67.473], ["M6", 129.168, 72.873], ["M6", 129.168, 78.273], ["M6", 129.168, 8.073], ["M6", 129.168, 83.673], ["M6", 129.168, 89.073], ["M6", 129.168, 94.473], ["M6", 129.168, 99.873], ["M6", 139.968, 105.273], ["M6", 139.968, 110.673], ["M6", 139.968, 116.073], ["M6", 139.968, 121.473], ["M6", 139.968, 13.473], ["M6", 139.968, 18.873], ["M6", 139.968, 2.673], ["M6", 139.968, 24.273], ["M6", 139.968, 29.673], ["M6", 139.968, 35.073], ["M6", 139.968, 40.473], ["M6", 139.968, 45.873], ["M6", 139.968, 51.273], ["M6", 139.968, 56.673], ["M6", 139.968, 62.073], ["M6", 139.968, 67.473], ["M6", 139.968, 72.873], ["M6", 139.968, 78.273], ["M6", 139.968, 8.073], ["M6", 139.968, 83.673], ["M6", 139.968, 89.073], ["M6", 139.968, 94.473], ["M6", 139.968, 99.873], ["M6", 150.768, 105.273], ["M6", 150.768, 110.673], ["M6", 150.768, 116.073], ["M6", 150.768, 121.473], ["M6", 150.768, 13.473], ["M6", 150.768, 18.873], ["M6", 150.768, 2.673], ["M6", 150.768, 24.273], ["M6", 150.768, 29.673], ["M6", 150.768, 35.073], ["M6", 150.768, 40.473], ["M6", 150.768, 45.873], ["M6", 150.768, 51.273], ["M6", 150.768, 56.673], ["M6", 150.768, 62.073], ["M6", 150.768, 67.473], ["M6", 150.768, 72.873], ["M6", 150.768, 78.273], ["M6", 150.768, 8.073], ["M6", 150.768, 83.673], ["M6", 150.768, 89.073], ["M6", 150.768, 94.473], ["M6", 150.768, 99.873], ["M6", 21.168, 105.273], ["M6", 21.168, 110.673], ["M6", 21.168, 116.073], ["M6", 21.168, 121.473], ["M6", 21.168, 13.473], ["M6", 21.168, 18.873], ["M6", 21.168, 2.673], ["M6", 21.168, 24.273], ["M6", 21.168, 29.673], ["M6", 21.168, 35.073], ["M6", 21.168, 40.473], ["M6", 21.168, 45.873], ["M6", 21.168, 51.273], ["M6", 21.168, 56.673], ["M6", 21.168, 62.073], ["M6", 21.168, 67.473], ["M6", 21.168, 72.873], ["M6", 21.168, 78.273], ["M6", 21.168, 8.073], ["M6", 21.168, 83.673], ["M6", 21.168, 89.073], ["M6", 21.168, 94.473], ["M6", 21.168, 99.873], ["M6", 31.968, 105.273], ["M6", 31.968, 110.673], ["M6", 31.968, 116.073], ["M6", 31.968, 121.473], ["M6", 31.968, 13.473], ["M6", 31.968, 18.873], ["M6", 31.968, 2.673], ["M6", 31.968, 24.273], ["M6", 31.968, 29.673], ["M6", 31.968, 35.073], ["M6", 31.968, 40.473], ["M6", 31.968, 45.873], ["M6", 31.968, 51.273], ["M6", 31.968, 56.673], ["M6", 31.968, 62.073], ["M6", 31.968, 67.473], ["M6", 31.968, 72.873], ["M6", 31.968, 78.273], ["M6", 31.968, 8.073], ["M6", 31.968, 83.673], ["M6", 31.968, 89.073], ["M6", 31.968, 94.473], ["M6", 31.968, 99.873], ["M6", 42.768, 105.273], ["M6", 42.768, 110.673], ["M6", 42.768, 116.073], ["M6", 42.768, 121.473], ["M6", 42.768, 13.473], ["M6", 42.768, 18.873], ["M6", 42.768, 2.673], ["M6", 42.768, 24.273], ["M6", 42.768, 29.673], ["M6", 42.768, 35.073], ["M6", 42.768, 40.473], ["M6", 42.768, 45.873], ["M6", 42.768, 51.273], ["M6", 42.768, 56.673], ["M6", 42.768, 62.073], ["M6", 42.768, 67.473], ["M6", 42.768, 72.873], ["M6", 42.768, 78.273], ["M6", 42.768, 8.073], ["M6", 42.768, 83.673], ["M6", 42.768, 89.073], ["M6", 42.768, 94.473], ["M6", 42.768, 99.873], ["M6", 53.568, 105.273], ["M6", 53.568, 110.673], ["M6", 53.568, 116.073], ["M6", 53.568, 121.473], ["M6", 53.568, 13.473], ["M6", 53.568, 18.873], ["M6", 53.568, 2.673], ["M6", 53.568, 24.273], ["M6", 53.568, 29.673], ["M6", 53.568, 35.073], ["M6", 53.568, 40.473], ["M6", 53.568, 45.873], ["M6", 53.568, 51.273], ["M6", 53.568, 56.673], ["M6", 53.568, 62.073], ["M6", 53.568, 67.473], ["M6", 53.568, 72.873], ["M6", 53.568, 78.273], ["M6", 53.568, 8.073], ["M6", 53.568, 83.673], ["M6", 53.568, 89.073], ["M6", 53.568, 94.473], ["M6", 53.568, 99.873], ["M6", 64.368, 105.273], ["M6", 64.368, 110.673], ["M6", 64.368, 116.073], ["M6", 64.368, 121.473], ["M6", 64.368, 13.473], ["M6", 64.368, 18.873], ["M6", 64.368, 2.673], ["M6", 64.368, 24.273], ["M6", 64.368, 29.673], ["M6", 64.368, 35.073], ["M6", 64.368, 40.473], ["M6", 64.368, 45.873], ["M6", 64.368, 51.273], ["M6", 64.368, 56.673], ["M6", 64.368, 62.073], ["M6", 64.368, 67.473], ["M6", 64.368, 72.873], ["M6", 64.368, 78.273], ["M6", 64.368, 8.073], ["M6", 64.368, 83.673], ["M6", 64.368, 89.073], ["M6", 64.368, 94.473], ["M6", 64.368, 99.873], ["M6", 75.168, 105.273], ["M6", 75.168, 110.673], ["M6", 75.168, 116.073], ["M6", 75.168, 121.473], ["M6", 75.168, 13.473], ["M6", 75.168, 18.873], ["M6", 75.168, 2.673], ["M6", 75.168, 24.273], ["M6", 75.168, 29.673], ["M6", 75.168, 35.073], ["M6", 75.168, 40.473], ["M6", 75.168, 45.873], ["M6", 75.168, 51.273], ["M6", 75.168, 56.673], ["M6", 75.168, 62.073], ["M6", 75.168, 67.473], ["M6", 75.168, 72.873], ["M6", 75.168, 78.273], ["M6", 75.168, 8.073], ["M6", 75.168, 83.673], ["M6", 75.168, 89.073], ["M6", 75.168, 94.473], ["M6", 75.168, 99.873], ["M6", 78.840, 105.273], ["M6", 78.840, 110.673], ["M6", 78.840, 116.073], ["M6", 78.840, 121.473], ["M6", 78.840, 13.473], ["M6", 78.840, 18.873], ["M6", 78.840, 2.673], ["M6", 78.840, 24.273], ["M6", 78.840, 29.673], ["M6", 78.840, 35.073], ["M6", 78.840, 40.473], ["M6", 78.840, 45.873], ["M6", 78.840, 51.273], ["M6", 78.840, 56.673], ["M6", 78.840, 62.073], ["M6", 78.840, 67.473], ["M6", 78.840, 72.873], ["M6", 78.840, 78.273], ["M6", 78.840, 8.073], ["M6", 78.840, 83.673], ["M6", 78.840, 89.073], ["M6", 78.840, 94.473], ["M6", 78.840, 99.873], ["M6", 81.312, 105.273], ["M6", 81.312, 110.673], ["M6", 81.312, 116.073], ["M6", 81.312, 121.473], ["M6", 81.312, 13.473], ["M6", 81.312, 18.873], ["M6", 81.312, 2.673], ["M6", 81.312, 24.273], ["M6", 81.312, 29.673], ["M6", 81.312, 35.073], ["M6", 81.312, 40.473], ["M6", 81.312, 45.873], ["M6", 81.312, 51.273], ["M6", 81.312, 56.673], ["M6", 81.312, 62.073], ["M6", 81.312, 67.473], ["M6", 81.312, 72.873], ["M6", 81.312, 78.273], ["M6", 81.312, 8.073], ["M6", 81.312, 83.673], ["M6", 81.312, 89.073], ["M6", 81.312, 94.473], ["M6", 81.312, 99.873], ["M6", 85.968, 105.273], ["M6", 85.968, 110.673], ["M6", 85.968, 116.073], ["M6", 85.968, 121.473], ["M6", 85.968, 13.473], ["M6", 85.968, 18.873], ["M6", 85.968, 2.673], ["M6", 85.968, 24.273], ["M6", 85.968, 29.673], ["M6", 85.968, 35.073], ["M6", 85.968, 40.473], ["M6", 85.968, 45.873], ["M6", 85.968, 51.273], ["M6", 85.968, 56.673], ["M6", 85.968, 62.073], ["M6", 85.968, 67.473], ["M6", 85.968, 72.873], ["M6", 85.968, 78.273], ["M6", 85.968, 8.073], ["M6", 85.968, 83.673], ["M6", 85.968, 89.073], ["M6", 85.968, 94.473], ["M6", 85.968, 99.873], ["M6", 96.768, 105.273], ["M6", 96.768, 110.673], ["M6", 96.768, 116.073], ["M6", 96.768, 121.473], ["M6", 96.768, 13.473], ["M6", 96.768, 18.873], ["M6", 96.768, 2.673], ["M6", 96.768, 24.273], ["M6", 96.768, 29.673], ["M6", 96.768, 35.073], ["M6", 96.768, 40.473], ["M6", 96.768, 45.873], ["M6", 96.768, 51.273], ["M6", 96.768, 56.673], ["M6", 96.768, 62.073], ["M6", 96.768, 67.473], ["M6", 96.768, 72.873], ["M6", 96.768, 78.273], ["M6", 96.768, 8.073], ["M6", 96.768, 83.673], ["M6", 96.768, 89.073], ["M6", 96.768, 94.473], ["M6", 96.768, 99.873]]
