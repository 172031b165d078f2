# written by flow/pcl_top/pdn_check.tcl from the top floorplan; do not edit
[power]
sources.VDD = [["M9", 16.048, 9.160], ["M9", 16.048, 17.160], ["M9", 16.048, 25.160], ["M9", 8.048, 9.160], ["M9", 8.048, 17.160], ["M9", 8.048, 25.160], ["M9", 16.048, 49.160], ["M9", 16.048, 57.160], ["M9", 16.048, 65.160], ["M9", 8.048, 49.160], ["M9", 8.048, 57.160], ["M9", 8.048, 65.160], ["M9", 16.048, 89.160], ["M9", 16.048, 97.160], ["M9", 16.048, 105.160], ["M9", 8.048, 89.160], ["M9", 8.048, 97.160], ["M9", 8.048, 105.160], ["M9", 16.048, 129.160], ["M9", 16.048, 137.160], ["M9", 16.048, 145.160], ["M9", 8.048, 129.160], ["M9", 8.048, 137.160], ["M9", 8.048, 145.160], ["M9", 16.048, 169.160], ["M9", 16.048, 177.160], ["M9", 16.048, 185.160], ["M9", 8.048, 169.160], ["M9", 8.048, 177.160], ["M9", 8.048, 185.160], ["M9", 16.048, 209.160], ["M9", 16.048, 217.160], ["M9", 16.048, 225.160], ["M9", 8.048, 209.160], ["M9", 8.048, 217.160], ["M9", 8.048, 225.160], ["M9", 16.048, 249.160], ["M9", 16.048, 257.160], ["M9", 16.048, 265.160], ["M9", 8.048, 249.160], ["M9", 8.048, 257.160], ["M9", 8.048, 265.160], ["M9", 56.048, 9.160], ["M9", 56.048, 17.160], ["M9", 56.048, 25.160], ["M9", 48.048, 9.160], ["M9", 48.048, 17.160], ["M9", 48.048, 25.160], ["M9", 40.048, 9.160], ["M9", 40.048, 17.160], ["M9", 40.048, 25.160], ["M9", 56.048, 49.160], ["M9", 56.048, 57.160], ["M9", 56.048, 65.160], ["M9", 48.048, 49.160], ["M9", 48.048, 57.160], ["M9", 48.048, 65.160], ["M9", 40.048, 49.160], ["M9", 40.048, 57.160], ["M9", 40.048, 65.160], ["M9", 56.048, 89.160], ["M9", 56.048, 97.160], ["M9", 56.048, 105.160], ["M9", 48.048, 89.160], ["M9", 48.048, 97.160], ["M9", 48.048, 105.160], ["M9", 40.048, 89.160], ["M9", 40.048, 97.160], ["M9", 40.048, 105.160], ["M9", 56.048, 129.160], ["M9", 56.048, 137.160], ["M9", 56.048, 145.160], ["M9", 48.048, 129.160], ["M9", 48.048, 137.160], ["M9", 48.048, 145.160], ["M9", 40.048, 129.160], ["M9", 40.048, 137.160], ["M9", 40.048, 145.160], ["M9", 56.048, 169.160], ["M9", 56.048, 177.160], ["M9", 56.048, 185.160], ["M9", 48.048, 169.160], ["M9", 48.048, 177.160], ["M9", 48.048, 185.160], ["M9", 40.048, 169.160], ["M9", 40.048, 177.160], ["M9", 40.048, 185.160], ["M9", 56.048, 209.160], ["M9", 56.048, 217.160], ["M9", 56.048, 225.160], ["M9", 48.048, 209.160], ["M9", 48.048, 217.160], ["M9", 48.048, 225.160], ["M9", 40.048, 209.160], ["M9", 40.048, 217.160], ["M9", 40.048, 225.160], ["M9", 56.048, 249.160], ["M9", 56.048, 257.160], ["M9", 56.048, 265.160], ["M9", 48.048, 249.160], ["M9", 48.048, 257.160], ["M9", 48.048, 265.160], ["M9", 40.048, 249.160], ["M9", 40.048, 257.160], ["M9", 40.048, 265.160], ["M9", 96.048, 9.160], ["M9", 96.048, 17.160], ["M9", 96.048, 25.160], ["M9", 88.048, 9.160], ["M9", 88.048, 17.160], ["M9", 88.048, 25.160], ["M9", 80.048, 9.160], ["M9", 80.048, 17.160], ["M9", 80.048, 25.160], ["M9", 96.048, 49.160], ["M9", 96.048, 57.160], ["M9", 96.048, 65.160], ["M9", 88.048, 49.160], ["M9", 88.048, 57.160], ["M9", 88.048, 65.160], ["M9", 80.048, 49.160], ["M9", 80.048, 57.160], ["M9", 80.048, 65.160], ["M9", 96.048, 89.160], ["M9", 96.048, 97.160], ["M9", 96.048, 105.160], ["M9", 88.048, 89.160], ["M9", 88.048, 97.160], ["M9", 88.048, 105.160], ["M9", 80.048, 89.160], ["M9", 80.048, 97.160], ["M9", 80.048, 105.160], ["M9", 96.048, 129.160], ["M9", 96.048, 137.160], ["M9", 96.048, 145.160], ["M9", 88.048, 129.160], ["M9", 88.048, 137.160], ["M9", 88.048, 145.160], ["M9", 80.048, 129.160], ["M9", 80.048, 137.160], ["M9", 80.048, 145.160], ["M9", 96.048, 169.160], ["M9", 96.048, 177.160], ["M9", 96.048, 185.160], ["M9", 88.048, 169.160], ["M9", 88.048, 177.160], ["M9", 88.048, 185.160], ["M9", 80.048, 169.160], ["M9", 80.048, 177.160], ["M9", 80.048, 185.160], ["M9", 96.048, 209.160], ["M9", 96.048, 217.160], ["M9", 96.048, 225.160], ["M9", 88.048, 209.160], ["M9", 88.048, 217.160], ["M9", 88.048, 225.160], ["M9", 80.048, 209.160], ["M9", 80.048, 217.160], ["M9", 80.048, 225.160], ["M9", 96.048, 249.160], ["M9", 96.048, 257.160], ["M9", 96.048, 265.160], ["M9", 88.048, 249.160], ["M9", 88.048, 257.160], ["M9", 88.048, 265.160], ["M9", 80.048, 249.160], ["M9", 80.048, 257.160], ["M9", 80.048, 265.160], ["M9", 136.048, 9.160], ["M9", 136.048, 17.160], ["M9", 136.048, 25.160], ["M9", 128.048, 9.160], ["M9", 128.048, 17.160], ["M9", 128.048, 25.160], ["M9", 120.048, 9.160], ["M9", 120.048, 17.160], ["M9", 120.048, 25.160], ["M9", 136.048, 49.160], ["M9", 136.048, 57.160], ["M9", 136.048, 65.160], ["M9", 128.048, 49.160], ["M9", 128.048, 57.160], ["M9", 128.048, 65.160], ["M9", 120.048, 49.160], ["M9", 120.048, 57.160], ["M9", 120.048, 65.160], ["M9", 136.048, 89.160], ["M9", 136.048, 97.160], ["M9", 136.048, 105.160], ["M9", 128.048, 89.160], ["M9", 128.048, 97.160], ["M9", 128.048, 105.160], ["M9", 120.048, 89.160], ["M9", 120.048, 97.160], ["M9", 120.048, 105.160], ["M9", 136.048, 129.160], ["M9", 136.048, 137.160], ["M9", 136.048, 145.160], ["M9", 128.048, 129.160], ["M9", 128.048, 137.160], ["M9", 128.048, 145.160], ["M9", 120.048, 129.160], ["M9", 120.048, 137.160], ["M9", 120.048, 145.160], ["M9", 136.048, 169.160], ["M9", 136.048, 177.160], ["M9", 136.048, 185.160], ["M9", 128.048, 169.160], ["M9", 128.048, 177.160], ["M9", 128.048, 185.160], ["M9", 120.048, 169.160], ["M9", 120.048, 177.160], ["M9", 120.048, 185.160], ["M9", 136.048, 209.160], ["M9", 136.048, 217.160], ["M9", 136.048, 225.160], ["M9", 128.048, 209.160], ["M9", 128.048, 217.160], ["M9", 128.048, 225.160], ["M9", 120.048, 209.160], ["M9", 120.048, 217.160], ["M9", 120.048, 225.160], ["M9", 136.048, 249.160], ["M9", 136.048, 257.160], ["M9", 136.048, 265.160], ["M9", 128.048, 249.160], ["M9", 128.048, 257.160], ["M9", 128.048, 265.160], ["M9", 120.048, 249.160], ["M9", 120.048, 257.160], ["M9", 120.048, 265.160], ["M9", 176.048, 9.160], ["M9", 176.048, 17.160], ["M9", 176.048, 25.160], ["M9", 168.048, 9.160], ["M9", 168.048, 17.160], ["M9", 168.048, 25.160], ["M9", 160.048, 9.160], ["M9", 160.048, 17.160], ["M9", 160.048, 25.160], ["M9", 176.048, 49.160], ["M9", 176.048, 57.160], ["M9", 176.048, 65.160], ["M9", 168.048, 49.160], ["M9", 168.048, 57.160], ["M9", 168.048, 65.160], ["M9", 160.048, 49.160], ["M9", 160.048, 57.160], ["M9", 160.048, 65.160], ["M9", 176.048, 89.160], ["M9", 176.048, 97.160], ["M9", 176.048, 105.160], ["M9", 168.048, 89.160], ["M9", 168.048, 97.160], ["M9", 168.048, 105.160], ["M9", 160.048, 89.160], ["M9", 160.048, 97.160], ["M9", 160.048, 105.160], ["M9", 176.048, 129.160], ["M9", 176.048, 137.160], ["M9", 176.048, 145.160], ["M9", 168.048, 129.160], ["M9", 168.048, 137.160], ["M9", 168.048, 145.160], ["M9", 160.048, 129.160], ["M9", 160.048, 137.160], ["M9", 160.048, 145.160], ["M9", 176.048, 169.160], ["M9", 176.048, 177.160], ["M9", 176.048, 185.160], ["M9", 168.048, 169.160], ["M9", 168.048, 177.160], ["M9", 168.048, 185.160], ["M9", 160.048, 169.160], ["M9", 160.048, 177.160], ["M9", 160.048, 185.160], ["M9", 176.048, 209.160], ["M9", 176.048, 217.160], ["M9", 176.048, 225.160], ["M9", 168.048, 209.160], ["M9", 168.048, 217.160], ["M9", 168.048, 225.160], ["M9", 160.048, 209.160], ["M9", 160.048, 217.160], ["M9", 160.048, 225.160], ["M9", 176.048, 249.160], ["M9", 176.048, 257.160], ["M9", 176.048, 265.160], ["M9", 168.048, 249.160], ["M9", 168.048, 257.160], ["M9", 168.048, 265.160], ["M9", 160.048, 249.160], ["M9", 160.048, 257.160], ["M9", 160.048, 265.160], ["M9", 216.048, 9.160], ["M9", 216.048, 17.160], ["M9", 216.048, 25.160], ["M9", 208.048, 9.160], ["M9", 208.048, 17.160], ["M9", 208.048, 25.160], ["M9", 200.048, 9.160], ["M9", 200.048, 17.160], ["M9", 200.048, 25.160], ["M9", 216.048, 49.160], ["M9", 216.048, 57.160], ["M9", 216.048, 65.160], ["M9", 208.048, 49.160], ["M9", 208.048, 57.160], ["M9", 208.048, 65.160], ["M9", 200.048, 49.160], ["M9", 200.048, 57.160], ["M9", 200.048, 65.160], ["M9", 216.048, 89.160], ["M9", 216.048, 97.160], ["M9", 216.048, 105.160], ["M9", 208.048, 89.160], ["M9", 208.048, 97.160], ["M9", 208.048, 105.160], ["M9", 200.048, 89.160], ["M9", 200.048, 97.160], ["M9", 200.048, 105.160], ["M9", 216.048, 129.160], ["M9", 216.048, 137.160], ["M9", 216.048, 145.160], ["M9", 208.048, 129.160], ["M9", 208.048, 137.160], ["M9", 208.048, 145.160], ["M9", 200.048, 129.160], ["M9", 200.048, 137.160], ["M9", 200.048, 145.160], ["M9", 216.048, 169.160], ["M9", 216.048, 177.160], ["M9", 216.048, 185.160], ["M9", 208.048, 169.160], ["M9", 208.048, 177.160], ["M9", 208.048, 185.160], ["M9", 200.048, 169.160], ["M9", 200.048, 177.160], ["M9", 200.048, 185.160], ["M9", 216.048, 209.160], ["M9", 216.048, 217.160], ["M9", 216.048, 225.160], ["M9", 208.048, 209.160], ["M9", 208.048, 217.160], ["M9", 208.048, 225.160], ["M9", 200.048, 209.160], ["M9", 200.048, 217.160], ["M9", 200.048, 225.160], ["M9", 216.048, 249.160], ["M9", 216.048, 257.160], ["M9", 216.048, 265.160], ["M9", 208.048, 249.160], ["M9", 208.048, 257.160], ["M9", 208.048, 265.160], ["M9", 200.048, 249.160], ["M9", 200.048, 257.160], ["M9", 200.048, 265.160], ["M9", 256.048, 9.160], ["M9", 256.048, 17.160], ["M9", 256.048, 25.160], ["M9", 248.048, 9.160], ["M9", 248.048, 17.160], ["M9", 248.048, 25.160], ["M9", 240.048, 9.160], ["M9", 240.048, 17.160], ["M9", 240.048, 25.160], ["M9", 256.048, 49.160], ["M9", 256.048, 57.160], ["M9", 256.048, 65.160], ["M9", 248.048, 49.160], ["M9", 248.048, 57.160], ["M9", 248.048, 65.160], ["M9", 240.048, 49.160], ["M9", 240.048, 57.160], ["M9", 240.048, 65.160], ["M9", 256.048, 89.160], ["M9", 256.048, 97.160], ["M9", 256.048, 105.160], ["M9", 248.048, 89.160], ["M9", 248.048, 97.160], ["M9", 248.048, 105.160], ["M9", 240.048, 89.160], ["M9", 240.048, 97.160], ["M9", 240.048, 105.160], ["M9", 256.048, 129.160], ["M9", 256.048, 137.160], ["M9", 256.048, 145.160], ["M9", 248.048, 129.160], ["M9", 248.048, 137.160], ["M9", 248.048, 145.160], ["M9", 240.048, 129.160], ["M9", 240.048, 137.160], ["M9", 240.048, 145.160], ["M9", 256.048, 169.160], ["M9", 256.048, 177.160], ["M9", 256.048, 185.160], ["M9", 248.048, 169.160], ["M9", 248.048, 177.160], ["M9", 248.048, 185.160], ["M9", 240.048, 169.160], ["M9", 240.048, 177.160], ["M9", 240.048, 185.160], ["M9", 256.048, 209.160], ["M9", 256.048, 217.160], ["M9", 256.048, 225.160], ["M9", 248.048, 209.160], ["M9", 248.048, 217.160], ["M9", 248.048, 225.160], ["M9", 240.048, 209.160], ["M9", 240.048, 217.160], ["M9", 240.048, 225.160], ["M9", 256.048, 249.160], ["M9", 256.048, 257.160], ["M9", 256.048, 265.160], ["M9", 248.048, 249.160], ["M9", 248.048, 257.160], ["M9", 248.048, 265.160], ["M9", 240.048, 249.160], ["M9", 240.048, 257.160], ["M9", 240.048, 265.160], ["M9", 296.048, 9.160], ["M9", 296.048, 17.160], ["M9", 296.048, 25.160], ["M9", 288.048, 9.160], ["M9", 288.048, 17.160], ["M9", 288.048, 25.160], ["M9", 280.048, 9.160], ["M9", 280.048, 17.160], ["M9", 280.048, 25.160], ["M9", 296.048, 49.160], ["M9", 296.048, 57.160], ["M9", 296.048, 65.160], ["M9", 288.048, 49.160], ["M9", 288.048, 57.160], ["M9", 288.048, 65.160], ["M9", 280.048, 49.160], ["M9", 280.048, 57.160], ["M9", 280.048, 65.160], ["M9", 296.048, 89.160], ["M9", 296.048, 97.160], ["M9", 296.048, 105.160], ["M9", 288.048, 89.160], ["M9", 288.048, 97.160], ["M9", 288.048, 105.160], ["M9", 280.048, 89.160], ["M9", 280.048, 97.160], ["M9", 280.048, 105.160], ["M9", 296.048, 129.160], ["M9", 296.048, 137.160], ["M9", 296.048, 145.160], ["M9", 288.048, 129.160], ["M9", 288.048, 137.160], ["M9", 288.048, 145.160], ["M9", 280.048, 129.160], ["M9", 280.048, 137.160], ["M9", 280.048, 145.160], ["M9", 296.048, 169.160], ["M9", 296.048, 177.160], ["M9", 296.048, 185.160], ["M9", 288.048, 169.160], ["M9", 288.048, 177.160], ["M9", 288.048, 185.160], ["M9", 280.048, 169.160], ["M9", 280.048, 177.160], ["M9", 280.048, 185.160], ["M9", 296.048, 209.160], ["M9", 296.048, 217.160], ["M9", 296.048, 225.160], ["M9", 288.048, 209.160], ["M9", 288.048, 217.160], ["M9", 288.048, 225.160], ["M9", 280.048, 209.160], ["M9", 280.048, 217.160], ["M9", 280.048, 225.160], ["M9", 296.048, 249.160], ["M9", 296.048, 257.160], ["M9", 296.048, 265.160], ["M9", 288.048, 249.160], ["M9", 288.048, 257.160], ["M9", 288.048, 265.160], ["M9", 280.048, 249.160], ["M9", 280.048, 257.160], ["M9", 280.048, 265.160], ["M9", 328.048, 9.160], ["M9", 328.048, 17.160], ["M9", 328.048, 25.160], ["M9", 320.048, 9.160], ["M9", 320.048, 17.160], ["M9", 320.048, 25.160], ["M9", 328.048, 49.160], ["M9", 328.048, 57.160], ["M9", 328.048, 65.160], ["M9", 320.048, 49.160], ["M9", 320.048, 57.160], ["M9", 320.048, 65.160], ["M9", 328.048, 89.160], ["M9", 328.048, 97.160], ["M9", 328.048, 105.160], ["M9", 320.048, 89.160], ["M9", 320.048, 97.160], ["M9", 320.048, 105.160], ["M9", 328.048, 129.160], ["M9", 328.048, 137.160], ["M9", 328.048, 145.160], ["M9", 320.048, 129.160], ["M9", 320.048, 137.160], ["M9", 320.048, 145.160], ["M9", 328.048, 169.160], ["M9", 328.048, 177.160], ["M9", 328.048, 185.160], ["M9", 320.048, 169.160], ["M9", 320.048, 177.160], ["M9", 320.048, 185.160], ["M9", 328.048, 209.160], ["M9", 328.048, 217.160], ["M9", 328.048, 225.160], ["M9", 320.048, 209.160], ["M9", 320.048, 217.160], ["M9", 320.048, 225.160], ["M9", 328.048, 249.160], ["M9", 328.048, 257.160], ["M9", 328.048, 265.160], ["M9", 320.048, 249.160], ["M9", 320.048, 257.160], ["M9", 320.048, 265.160]]
sources.VSS = [["M9", 36.048, 5.160], ["M9", 28.048, 5.160], ["M9", 20.048, 5.160], ["M9", 36.048, 29.160], ["M9", 36.048, 37.160], ["M9", 36.048, 45.160], ["M9", 28.048, 29.160], ["M9", 28.048, 37.160], ["M9", 28.048, 45.160], ["M9", 20.048, 29.160], ["M9", 20.048, 37.160], ["M9", 20.048, 45.160], ["M9", 36.048, 69.160], ["M9", 36.048, 77.160], ["M9", 36.048, 85.160], ["M9", 28.048, 69.160], ["M9", 28.048, 77.160], ["M9", 28.048, 85.160], ["M9", 20.048, 69.160], ["M9", 20.048, 77.160], ["M9", 20.048, 85.160], ["M9", 36.048, 109.160], ["M9", 36.048, 117.160], ["M9", 36.048, 125.160], ["M9", 28.048, 109.160], ["M9", 28.048, 117.160], ["M9", 28.048, 125.160], ["M9", 20.048, 109.160], ["M9", 20.048, 117.160], ["M9", 20.048, 125.160], ["M9", 36.048, 149.160], ["M9", 36.048, 157.160], ["M9", 36.048, 165.160], ["M9", 28.048, 149.160], ["M9", 28.048, 157.160], ["M9", 28.048, 165.160], ["M9", 20.048, 149.160], ["M9", 20.048, 157.160], ["M9", 20.048, 165.160], ["M9", 36.048, 189.160], ["M9", 36.048, 197.160], ["M9", 36.048, 205.160], ["M9", 28.048, 189.160], ["M9", 28.048, 197.160], ["M9", 28.048, 205.160], ["M9", 20.048, 189.160], ["M9", 20.048, 197.160], ["M9", 20.048, 205.160], ["M9", 36.048, 229.160], ["M9", 36.048, 237.160], ["M9", 36.048, 245.160], ["M9", 28.048, 229.160], ["M9", 28.048, 237.160], ["M9", 28.048, 245.160], ["M9", 20.048, 229.160], ["M9", 20.048, 237.160], ["M9", 20.048, 245.160], ["M9", 36.048, 269.160], ["M9", 28.048, 269.160], ["M9", 20.048, 269.160], ["M9", 76.048, 5.160], ["M9", 68.048, 5.160], ["M9", 60.048, 5.160], ["M9", 76.048, 29.160], ["M9", 76.048, 37.160], ["M9", 76.048, 45.160], ["M9", 68.048, 29.160], ["M9", 68.048, 37.160], ["M9", 68.048, 45.160], ["M9", 60.048, 29.160], ["M9", 60.048, 37.160], ["M9", 60.048, 45.160], ["M9", 76.048, 69.160], ["M9", 76.048, 77.160], ["M9", 76.048, 85.160], ["M9", 68.048, 69.160], ["M9", 68.048, 77.160], ["M9", 68.048, 85.160], ["M9", 60.048, 69.160], ["M9", 60.048, 77.160], ["M9", 60.048, 85.160], ["M9", 76.048, 109.160], ["M9", 76.048, 117.160], ["M9", 76.048, 125.160], ["M9", 68.048, 109.160], ["M9", 68.048, 117.160], ["M9", 68.048, 125.160], ["M9", 60.048, 109.160], ["M9", 60.048, 117.160], ["M9", 60.048, 125.160], ["M9", 76.048, 149.160], ["M9", 76.048, 157.160], ["M9", 76.048, 165.160], ["M9", 68.048, 149.160], ["M9", 68.048, 157.160], ["M9", 68.048, 165.160], ["M9", 60.048, 149.160], ["M9", 60.048, 157.160], ["M9", 60.048, 165.160], ["M9", 76.048, 189.160], ["M9", 76.048, 197.160], ["M9", 76.048, 205.160], ["M9", 68.048, 189.160], ["M9", 68.048, 197.160], ["M9", 68.048, 205.160], ["M9", 60.048, 189.160], ["M9", 60.048, 197.160], ["M9", 60.048, 205.160], ["M9", 76.048, 229.160], ["M9", 76.048, 237.160], ["M9", 76.048, 245.160], ["M9", 68.048, 229.160], ["M9", 68.048, 237.160], ["M9", 68.048, 245.160], ["M9", 60.048, 229.160], ["M9", 60.048, 237.160], ["M9", 60.048, 245.160], ["M9", 76.048, 269.160], ["M9", 68.048, 269.160], ["M9", 60.048, 269.160], ["M9", 116.048, 5.160], ["M9", 108.048, 5.160], ["M9", 100.048, 5.160], ["M9", 116.048, 29.160], ["M9", 116.048, 37.160], ["M9", 116.048, 45.160], ["M9", 108.048, 29.160], ["M9", 108.048, 37.160], ["M9", 108.048, 45.160], ["M9", 100.048, 29.160], ["M9", 100.048, 37.160], ["M9", 100.048, 45.160], ["M9", 116.048, 69.160], ["M9", 116.048, 77.160], ["M9", 116.048, 85.160], ["M9", 108.048, 69.160], ["M9", 108.048, 77.160], ["M9", 108.048, 85.160], ["M9", 100.048, 69.160], ["M9", 100.048, 77.160], ["M9", 100.048, 85.160], ["M9", 116.048, 109.160], ["M9", 116.048, 117.160], ["M9", 116.048, 125.160], ["M9", 108.048, 109.160], ["M9", 108.048, 117.160], ["M9", 108.048, 125.160], ["M9", 100.048, 109.160], ["M9", 100.048, 117.160], ["M9", 100.048, 125.160], ["M9", 116.048, 149.160], ["M9", 116.048, 157.160], ["M9", 116.048, 165.160], ["M9", 108.048, 149.160], ["M9", 108.048, 157.160], ["M9", 108.048, 165.160], ["M9", 100.048, 149.160], ["M9", 100.048, 157.160], ["M9", 100.048, 165.160], ["M9", 116.048, 189.160], ["M9", 116.048, 197.160], ["M9", 116.048, 205.160], ["M9", 108.048, 189.160], ["M9", 108.048, 197.160], ["M9", 108.048, 205.160], ["M9", 100.048, 189.160], ["M9", 100.048, 197.160], ["M9", 100.048, 205.160], ["M9", 116.048, 229.160], ["M9", 116.048, 237.160], ["M9", 116.048, 245.160], ["M9", 108.048, 229.160], ["M9", 108.048, 237.160], ["M9", 108.048, 245.160], ["M9", 100.048, 229.160], ["M9", 100.048, 237.160], ["M9", 100.048, 245.160], ["M9", 116.048, 269.160], ["M9", 108.048, 269.160], ["M9", 100.048, 269.160], ["M9", 156.048, 5.160], ["M9", 148.048, 5.160], ["M9", 140.048, 5.160], ["M9", 156.048, 29.160], ["M9", 156.048, 37.160], ["M9", 156.048, 45.160], ["M9", 148.048, 29.160], ["M9", 148.048, 37.160], ["M9", 148.048, 45.160], ["M9", 140.048, 29.160], ["M9", 140.048, 37.160], ["M9", 140.048, 45.160], ["M9", 156.048, 69.160], ["M9", 156.048, 77.160], ["M9", 156.048, 85.160], ["M9", 148.048, 69.160], ["M9", 148.048, 77.160], ["M9", 148.048, 85.160], ["M9", 140.048, 69.160], ["M9", 140.048, 77.160], ["M9", 140.048, 85.160], ["M9", 156.048, 109.160], ["M9", 156.048, 117.160], ["M9", 156.048, 125.160], ["M9", 148.048, 109.160], ["M9", 148.048, 117.160], ["M9", 148.048, 125.160], ["M9", 140.048, 109.160], ["M9", 140.048, 117.160], ["M9", 140.048, 125.160], ["M9", 156.048, 149.160], ["M9", 156.048, 157.160], ["M9", 156.048, 165.160], ["M9", 148.048, 149.160], ["M9", 148.048, 157.160], ["M9", 148.048, 165.160], ["M9", 140.048, 149.160], ["M9", 140.048, 157.160], ["M9", 140.048, 165.160], ["M9", 156.048, 189.160], ["M9", 156.048, 197.160], ["M9", 156.048, 205.160], ["M9", 148.048, 189.160], ["M9", 148.048, 197.160], ["M9", 148.048, 205.160], ["M9", 140.048, 189.160], ["M9", 140.048, 197.160], ["M9", 140.048, 205.160], ["M9", 156.048, 229.160], ["M9", 156.048, 237.160], ["M9", 156.048, 245.160], ["M9", 148.048, 229.160], ["M9", 148.048, 237.160], ["M9", 148.048, 245.160], ["M9", 140.048, 229.160], ["M9", 140.048, 237.160], ["M9", 140.048, 245.160], ["M9", 156.048, 269.160], ["M9", 148.048, 269.160], ["M9", 140.048, 269.160], ["M9", 196.048, 5.160], ["M9", 188.048, 5.160], ["M9", 180.048, 5.160], ["M9", 196.048, 29.160], ["M9", 196.048, 37.160], ["M9", 196.048, 45.160], ["M9", 188.048, 29.160], ["M9", 188.048, 37.160], ["M9", 188.048, 45.160], ["M9", 180.048, 29.160], ["M9", 180.048, 37.160], ["M9", 180.048, 45.160], ["M9", 196.048, 69.160], ["M9", 196.048, 77.160], ["M9", 196.048, 85.160], ["M9", 188.048, 69.160], ["M9", 188.048, 77.160], ["M9", 188.048, 85.160], ["M9", 180.048, 69.160], ["M9", 180.048, 77.160], ["M9", 180.048, 85.160], ["M9", 196.048, 109.160], ["M9", 196.048, 117.160], ["M9", 196.048, 125.160], ["M9", 188.048, 109.160], ["M9", 188.048, 117.160], ["M9", 188.048, 125.160], ["M9", 180.048, 109.160], ["M9", 180.048, 117.160], ["M9", 180.048, 125.160], ["M9", 196.048, 149.160], ["M9", 196.048, 157.160], ["M9", 196.048, 165.160], ["M9", 188.048, 149.160], ["M9", 188.048, 157.160], ["M9", 188.048, 165.160], ["M9", 180.048, 149.160], ["M9", 180.048, 157.160], ["M9", 180.048, 165.160], ["M9", 196.048, 189.160], ["M9", 196.048, 197.160], ["M9", 196.048, 205.160], ["M9", 188.048, 189.160], ["M9", 188.048, 197.160], ["M9", 188.048, 205.160], ["M9", 180.048, 189.160], ["M9", 180.048, 197.160], ["M9", 180.048, 205.160], ["M9", 196.048, 229.160], ["M9", 196.048, 237.160], ["M9", 196.048, 245.160], ["M9", 188.048, 229.160], ["M9", 188.048, 237.160], ["M9", 188.048, 245.160], ["M9", 180.048, 229.160], ["M9", 180.048, 237.160], ["M9", 180.048, 245.160], ["M9", 196.048, 269.160], ["M9", 188.048, 269.160], ["M9", 180.048, 269.160], ["M9", 236.048, 5.160], ["M9", 228.048, 5.160], ["M9", 220.048, 5.160], ["M9", 236.048, 29.160], ["M9", 236.048, 37.160], ["M9", 236.048, 45.160], ["M9", 228.048, 29.160], ["M9", 228.048, 37.160], ["M9", 228.048, 45.160], ["M9", 220.048, 29.160], ["M9", 220.048, 37.160], ["M9", 220.048, 45.160], ["M9", 236.048, 69.160], ["M9", 236.048, 77.160], ["M9", 236.048, 85.160], ["M9", 228.048, 69.160], ["M9", 228.048, 77.160], ["M9", 228.048, 85.160], ["M9", 220.048, 69.160], ["M9", 220.048, 77.160], ["M9", 220.048, 85.160], ["M9", 236.048, 109.160], ["M9", 236.048, 117.160], ["M9", 236.048, 125.160], ["M9", 228.048, 109.160], ["M9", 228.048, 117.160], ["M9", 228.048, 125.160], ["M9", 220.048, 109.160], ["M9", 220.048, 117.160], ["M9", 220.048, 125.160], ["M9", 236.048, 149.160], ["M9", 236.048, 157.160], ["M9", 236.048, 165.160], ["M9", 228.048, 149.160], ["M9", 228.048, 157.160], ["M9", 228.048, 165.160], ["M9", 220.048, 149.160], ["M9", 220.048, 157.160], ["M9", 220.048, 165.160], ["M9", 236.048, 189.160], ["M9", 236.048, 197.160], ["M9", 236.048, 205.160], ["M9", 228.048, 189.160], ["M9", 228.048, 197.160], ["M9", 228.048, 205.160], ["M9", 220.048, 189.160], ["M9", 220.048, 197.160], ["M9", 220.048, 205.160], ["M9", 236.048, 229.160], ["M9", 236.048, 237.160], ["M9", 236.048, 245.160], ["M9", 228.048, 229.160], ["M9", 228.048, 237.160], ["M9", 228.048, 245.160], ["M9", 220.048, 229.160], ["M9", 220.048, 237.160], ["M9", 220.048, 245.160], ["M9", 236.048, 269.160], ["M9", 228.048, 269.160], ["M9", 220.048, 269.160], ["M9", 276.048, 5.160], ["M9", 268.048, 5.160], ["M9", 260.048, 5.160], ["M9", 276.048, 29.160], ["M9", 276.048, 37.160], ["M9", 276.048, 45.160], ["M9", 268.048, 29.160], ["M9", 268.048, 37.160], ["M9", 268.048, 45.160], ["M9", 260.048, 29.160], ["M9", 260.048, 37.160], ["M9", 260.048, 45.160], ["M9", 276.048, 69.160], ["M9", 276.048, 77.160], ["M9", 276.048, 85.160], ["M9", 268.048, 69.160], ["M9", 268.048, 77.160], ["M9", 268.048, 85.160], ["M9", 260.048, 69.160], ["M9", 260.048, 77.160], ["M9", 260.048, 85.160], ["M9", 276.048, 109.160], ["M9", 276.048, 117.160], ["M9", 276.048, 125.160], ["M9", 268.048, 109.160], ["M9", 268.048, 117.160], ["M9", 268.048, 125.160], ["M9", 260.048, 109.160], ["M9", 260.048, 117.160], ["M9", 260.048, 125.160], ["M9", 276.048, 149.160], ["M9", 276.048, 157.160], ["M9", 276.048, 165.160], ["M9", 268.048, 149.160], ["M9", 268.048, 157.160], ["M9", 268.048, 165.160], ["M9", 260.048, 149.160], ["M9", 260.048, 157.160], ["M9", 260.048, 165.160], ["M9", 276.048, 189.160], ["M9", 276.048, 197.160], ["M9", 276.048, 205.160], ["M9", 268.048, 189.160], ["M9", 268.048, 197.160], ["M9", 268.048, 205.160], ["M9", 260.048, 189.160], ["M9", 260.048, 197.160], ["M9", 260.048, 205.160], ["M9", 276.048, 229.160], ["M9", 276.048, 237.160], ["M9", 276.048, 245.160], ["M9", 268.048, 229.160], ["M9", 268.048, 237.160], ["M9", 268.048, 245.160], ["M9", 260.048, 229.160], ["M9", 260.048, 237.160], ["M9", 260.048, 245.160], ["M9", 276.048, 269.160], ["M9", 268.048, 269.160], ["M9", 260.048, 269.160], ["M9", 316.048, 5.160], ["M9", 308.048, 5.160], ["M9", 300.048, 5.160], ["M9", 316.048, 29.160], ["M9", 316.048, 37.160], ["M9", 316.048, 45.160], ["M9", 308.048, 29.160], ["M9", 308.048, 37.160], ["M9", 308.048, 45.160], ["M9", 300.048, 29.160], ["M9", 300.048, 37.160], ["M9", 300.048, 45.160], ["M9", 316.048, 69.160], ["M9", 316.048, 77.160], ["M9", 316.048, 85.160], ["M9", 308.048, 69.160], ["M9", 308.048, 77.160], ["M9", 308.048, 85.160], ["M9", 300.048, 69.160], ["M9", 300.048, 77.160], ["M9", 300.048, 85.160], ["M9", 316.048, 109.160], ["M9", 316.048, 117.160], ["M9", 316.048, 125.160], ["M9", 308.048, 109.160], ["M9", 308.048, 117.160], ["M9", 308.048, 125.160], ["M9", 300.048, 109.160], ["M9", 300.048, 117.160], ["M9", 300.048, 125.160], ["M9", 316.048, 149.160], ["M9", 316.048, 157.160], ["M9", 316.048, 165.160], ["M9", 308.048, 149.160], ["M9", 308.048, 157.160], ["M9", 308.048, 165.160], ["M9", 300.048, 149.160], ["M9", 300.048, 157.160], ["M9", 300.048, 165.160], ["M9", 316.048, 189.160], ["M9", 316.048, 197.160], ["M9", 316.048, 205.160], ["M9", 308.048, 189.160], ["M9", 308.048, 197.160], ["M9", 308.048, 205.160], ["M9", 300.048, 189.160], ["M9", 300.048, 197.160], ["M9", 300.048, 205.160], ["M9", 316.048, 229.160], ["M9", 316.048, 237.160], ["M9", 316.048, 245.160], ["M9", 308.048, 229.160], ["M9", 308.048, 237.160], ["M9", 308.048, 245.160], ["M9", 300.048, 229.160], ["M9", 300.048, 237.160], ["M9", 300.048, 245.160], ["M9", 316.048, 269.160], ["M9", 308.048, 269.160], ["M9", 300.048, 269.160]]
