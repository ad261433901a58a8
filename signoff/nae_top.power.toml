# Written by flow/bumps.tcl from the top's floorplan: each bump feeds 12 um of its M9 strap.
[power]
sources.VDD = [["M9", 43.104, 25.060], ["M9", 43.104, 26.060], ["M9", 43.104, 27.060], ["M9", 43.104, 28.060], ["M9", 43.104, 29.060], ["M9", 43.104, 30.060], ["M9", 43.104, 31.060], ["M9", 43.104, 32.060], ["M9", 43.104, 33.060], ["M9", 43.104, 34.060], ["M9", 43.104, 35.060], ["M9", 43.104, 36.060], ["M9", 43.104, 37.060], ["M9", 43.104, 125.060], ["M9", 43.104, 126.060], ["M9", 43.104, 127.060], ["M9", 43.104, 128.060], ["M9", 43.104, 129.060], ["M9", 43.104, 130.060], ["M9", 43.104, 131.060], ["M9", 43.104, 132.060], ["M9", 43.104, 133.060], ["M9", 43.104, 134.060], ["M9", 43.104, 135.060], ["M9", 43.104, 136.060], ["M9", 43.104, 137.060], ["M9", 43.104, 225.060], ["M9", 43.104, 226.060], ["M9", 43.104, 227.060], ["M9", 43.104, 228.060], ["M9", 43.104, 229.060], ["M9", 43.104, 230.060], ["M9", 43.104, 231.060], ["M9", 43.104, 232.060], ["M9", 43.104, 233.060], ["M9", 43.104, 234.060], ["M9", 43.104, 235.060], ["M9", 43.104, 236.060], ["M9", 43.104, 237.060], ["M9", 93.104, 75.060], ["M9", 93.104, 76.060], ["M9", 93.104, 77.060], ["M9", 93.104, 78.060], ["M9", 93.104, 79.060], ["M9", 93.104, 80.060], ["M9", 93.104, 81.060], ["M9", 93.104, 82.060], ["M9", 93.104, 83.060], ["M9", 93.104, 84.060], ["M9", 93.104, 85.060], ["M9", 93.104, 86.060], ["M9", 93.104, 87.060], ["M9", 93.104, 175.060], ["M9", 93.104, 176.060], ["M9", 93.104, 177.060], ["M9", 93.104, 178.060], ["M9", 93.104, 179.060], ["M9", 93.104, 180.060], ["M9", 93.104, 181.060], ["M9", 93.104, 182.060], ["M9", 93.104, 183.060], ["M9", 93.104, 184.060], ["M9", 93.104, 185.060], ["M9", 93.104, 186.060], ["M9", 93.104, 187.060], ["M9", 93.104, 275.060], ["M9", 93.104, 276.060], ["M9", 93.104, 277.060], ["M9", 93.104, 278.060], ["M9", 93.104, 279.060], ["M9", 93.104, 280.060], ["M9", 93.104, 281.060], ["M9", 93.104, 282.060], ["M9", 93.104, 283.060], ["M9", 93.104, 284.060], ["M9", 93.104, 285.060], ["M9", 93.104, 286.060], ["M9", 93.104, 287.060], ["M9", 143.104, 25.060], ["M9", 143.104, 26.060], ["M9", 143.104, 27.060], ["M9", 143.104, 28.060], ["M9", 143.104, 29.060], ["M9", 143.104, 30.060], ["M9", 143.104, 31.060], ["M9", 143.104, 32.060], ["M9", 143.104, 33.060], ["M9", 143.104, 34.060], ["M9", 143.104, 35.060], ["M9", 143.104, 36.060], ["M9", 143.104, 37.060], ["M9", 143.104, 125.060], ["M9", 143.104, 126.060], ["M9", 143.104, 127.060], ["M9", 143.104, 128.060], ["M9", 143.104, 129.060], ["M9", 143.104, 130.060], ["M9", 143.104, 131.060], ["M9", 143.104, 132.060], ["M9", 143.104, 133.060], ["M9", 143.104, 134.060], ["M9", 143.104, 135.060], ["M9", 143.104, 136.060], ["M9", 143.104, 137.060], ["M9", 143.104, 225.060], ["M9", 143.104, 226.060], ["M9", 143.104, 227.060], ["M9", 143.104, 228.060], ["M9", 143.104, 229.060], ["M9", 143.104, 230.060], ["M9", 143.104, 231.060], ["M9", 143.104, 232.060], ["M9", 143.104, 233.060], ["M9", 143.104, 234.060], ["M9", 143.104, 235.060], ["M9", 143.104, 236.060], ["M9", 143.104, 237.060], ["M9", 193.104, 75.060], ["M9", 193.104, 76.060], ["M9", 193.104, 77.060], ["M9", 193.104, 78.060], ["M9", 193.104, 79.060], ["M9", 193.104, 80.060], ["M9", 193.104, 81.060], ["M9", 193.104, 82.060], ["M9", 193.104, 83.060], ["M9", 193.104, 84.060], ["M9", 193.104, 85.060], ["M9", 193.104, 86.060], ["M9", 193.104, 87.060], ["M9", 193.104, 175.060], ["M9", 193.104, 176.060], ["M9", 193.104, 177.060], ["M9", 193.104, 178.060], ["M9", 193.104, 179.060], ["M9", 193.104, 180.060], ["M9", 193.104, 181.060], ["M9", 193.104, 182.060], ["M9", 193.104, 183.060], ["M9", 193.104, 184.060], ["M9", 193.104, 185.060], ["M9", 193.104, 186.060], ["M9", 193.104, 187.060], ["M9", 193.104, 275.060], ["M9", 193.104, 276.060], ["M9", 193.104, 277.060], ["M9", 193.104, 278.060], ["M9", 193.104, 279.060], ["M9", 193.104, 280.060], ["M9", 193.104, 281.060], ["M9", 193.104, 282.060], ["M9", 193.104, 283.060], ["M9", 193.104, 284.060], ["M9", 193.104, 285.060], ["M9", 193.104, 286.060], ["M9", 193.104, 287.060], ["M9", 243.104, 25.060], ["M9", 243.104, 26.060], ["M9", 243.104, 27.060], ["M9", 243.104, 28.060], ["M9", 243.104, 29.060], ["M9", 243.104, 30.060], ["M9", 243.104, 31.060], ["M9", 243.104, 32.060], ["M9", 243.104, 33.060], ["M9", 243.104, 34.060], ["M9", 243.104, 35.060], ["M9", 243.104, 36.060], ["M9", 243.104, 37.060], ["M9", 243.104, 125.060], ["M9", 243.104, 126.060], ["M9", 243.104, 127.060], ["M9", 243.104, 128.060], ["M9", 243.104, 129.060], ["M9", 243.104, 130.060], ["M9", 243.104, 131.060], ["M9", 243.104, 132.060], ["M9", 243.104, 133.060], ["M9", 243.104, 134.060], ["M9", 243.104, 135.060], ["M9", 243.104, 136.060], ["M9", 243.104, 137.060], ["M9", 243.104, 225.060], ["M9", 243.104, 226.060], ["M9", 243.104, 227.060], ["M9", 243.104, 228.060], ["M9", 243.104, 229.060], ["M9", 243.104, 230.060], ["M9", 243.104, 231.060], ["M9", 243.104, 232.060], ["M9", 243.104, 233.060], ["M9", 243.104, 234.060], ["M9", 243.104, 235.060], ["M9", 243.104, 236.060], ["M9", 243.104, 237.060], ["M9", 293.104, 75.060], ["M9", 293.104, 76.060], ["M9", 293.104, 77.060], ["M9", 293.104, 78.060], ["M9", 293.104, 79.060], ["M9", 293.104, 80.060], ["M9", 293.104, 81.060], ["M9", 293.104, 82.060], ["M9", 293.104, 83.060], ["M9", 293.104, 84.060], ["M9", 293.104, 85.060], ["M9", 293.104, 86.060], ["M9", 293.104, 87.060], ["M9", 293.104, 175.060], ["M9", 293.104, 176.060], ["M9", 293.104, 177.060], ["M9", 293.104, 178.060], ["M9", 293.104, 179.060], ["M9", 293.104, 180.060], ["M9", 293.104, 181.060], ["M9", 293.104, 182.060], ["M9", 293.104, 183.060], ["M9", 293.104, 184.060], ["M9", 293.104, 185.060], ["M9", 293.104, 186.060], ["M9", 293.104, 187.060], ["M9", 293.104, 275.060], ["M9", 293.104, 276.060], ["M9", 293.104, 277.060], ["M9", 293.104, 278.060], ["M9", 293.104, 279.060], ["M9", 293.104, 280.060], ["M9", 293.104, 281.060], ["M9", 293.104, 282.060], ["M9", 293.104, 283.060], ["M9", 293.104, 284.060], ["M9", 293.104, 285.060], ["M9", 293.104, 286.060], ["M9", 293.104, 287.060], ["M9", 343.104, 25.060], ["M9", 343.104, 26.060], ["M9", 343.104, 27.060], ["M9", 343.104, 28.060], ["M9", 343.104, 29.060], ["M9", 343.104, 30.060], ["M9", 343.104, 31.060], ["M9", 343.104, 32.060], ["M9", 343.104, 33.060], ["M9", 343.104, 34.060], ["M9", 343.104, 35.060], ["M9", 343.104, 36.060], ["M9", 343.104, 37.060], ["M9", 343.104, 125.060], ["M9", 343.104, 126.060], ["M9", 343.104, 127.060], ["M9", 343.104, 128.060], ["M9", 343.104, 129.060], ["M9", 343.104, 130.060], ["M9", 343.104, 131.060], ["M9", 343.104, 132.060], ["M9", 343.104, 133.060], ["M9", 343.104, 134.060], ["M9", 343.104, 135.060], ["M9", 343.104, 136.060], ["M9", 343.104, 137.060], ["M9", 343.104, 225.060], ["M9", 343.104, 226.060], ["M9", 343.104, 227.060], ["M9", 343.104, 228.060], ["M9", 343.104, 229.060], ["M9", 343.104, 230.060], ["M9", 343.104, 231.060], ["M9", 343.104, 232.060], ["M9", 343.104, 233.060], ["M9", 343.104, 234.060], ["M9", 343.104, 235.060], ["M9", 343.104, 236.060], ["M9", 343.104, 237.060], ["M9", 393.104, 75.060], ["M9", 393.104, 76.060], ["M9", 393.104, 77.060], ["M9", 393.104, 78.060], ["M9", 393.104, 79.060], ["M9", 393.104, 80.060], ["M9", 393.104, 81.060], ["M9", 393.104, 82.060], ["M9", 393.104, 83.060], ["M9", 393.104, 84.060], ["M9", 393.104, 85.060], ["M9", 393.104, 86.060], ["M9", 393.104, 87.060], ["M9", 393.104, 175.060], ["M9", 393.104, 176.060], ["M9", 393.104, 177.060], ["M9", 393.104, 178.060], ["M9", 393.104, 179.060], ["M9", 393.104, 180.060], ["M9", 393.104, 181.060], ["M9", 393.104, 182.060], ["M9", 393.104, 183.060], ["M9", 393.104, 184.060], ["M9", 393.104, 185.060], ["M9", 393.104, 186.060], ["M9", 393.104, 187.060], ["M9", 393.104, 275.060], ["M9", 393.104, 276.060], ["M9", 393.104, 277.060], ["M9", 393.104, 278.060], ["M9", 393.104, 279.060], ["M9", 393.104, 280.060], ["M9", 393.104, 281.060], ["M9", 393.104, 282.060], ["M9", 393.104, 283.060], ["M9", 393.104, 284.060], ["M9", 393.104, 285.060], ["M9", 393.104, 286.060], ["M9", 393.104, 287.060], ["M9", 443.104, 25.060], ["M9", 443.104, 26.060], ["M9", 443.104, 27.060], ["M9", 443.104, 28.060], ["M9", 443.104, 29.060], ["M9", 443.104, 30.060], ["M9", 443.104, 31.060], ["M9", 443.104, 32.060], ["M9", 443.104, 33.060], ["M9", 443.104, 34.060], ["M9", 443.104, 35.060], ["M9", 443.104, 36.060], ["M9", 443.104, 37.060], ["M9", 443.104, 125.060], ["M9", 443.104, 126.060], ["M9", 443.104, 127.060], ["M9", 443.104, 128.060], ["M9", 443.104, 129.060], ["M9", 443.104, 130.060], ["M9", 443.104, 131.060], ["M9", 443.104, 132.060], ["M9", 443.104, 133.060], ["M9", 443.104, 134.060], ["M9", 443.104, 135.060], ["M9", 443.104, 136.060], ["M9", 443.104, 137.060], ["M9", 443.104, 225.060], ["M9", 443.104, 226.060], ["M9", 443.104, 227.060], ["M9", 443.104, 228.060], ["M9", 443.104, 229.060], ["M9", 443.104, 230.060], ["M9", 443.104, 231.060], ["M9", 443.104, 232.060], ["M9", 443.104, 233.060], ["M9", 443.104, 234.060], ["M9", 443.104, 235.060], ["M9", 443.104, 236.060], ["M9", 443.104, 237.060], ["M9", 493.104, 75.060], ["M9", 493.104, 76.060], ["M9", 493.104, 77.060], ["M9", 493.104, 78.060], ["M9", 493.104, 79.060], ["M9", 493.104, 80.060], ["M9", 493.104, 81.060], ["M9", 493.104, 82.060], ["M9", 493.104, 83.060], ["M9", 493.104, 84.060], ["M9", 493.104, 85.060], ["M9", 493.104, 86.060], ["M9", 493.104, 87.060], ["M9", 493.104, 175.060], ["M9", 493.104, 176.060], ["M9", 493.104, 177.060], ["M9", 493.104, 178.060], ["M9", 493.104, 179.060], ["M9", 493.104, 180.060], ["M9", 493.104, 181.060], ["M9", 493.104, 182.060], ["M9", 493.104, 183.060], ["M9", 493.104, 184.060], ["M9", 493.104, 185.060], ["M9", 493.104, 186.060], ["M9", 493.104, 187.060], ["M9", 493.104, 275.060], ["M9", 493.104, 276.060], ["M9", 493.104, 277.060], ["M9", 493.104, 278.060], ["M9", 493.104, 279.060], ["M9", 493.104, 280.060], ["M9", 493.104, 281.060], ["M9", 493.104, 282.060], ["M9", 493.104, 283.060], ["M9", 493.104, 284.060], ["M9", 493.104, 285.060], ["M9", 493.104, 286.060], ["M9", 493.104, 287.060], ["M9", 543.104, 25.060], ["M9", 543.104, 26.060], ["M9", 543.104, 27.060], ["M9", 543.104, 28.060], ["M9", 543.104, 29.060], ["M9", 543.104, 30.060], ["M9", 543.104, 31.060], ["M9", 543.104, 32.060], ["M9", 543.104, 33.060], ["M9", 543.104, 34.060], ["M9", 543.104, 35.060], ["M9", 543.104, 36.060], ["M9", 543.104, 37.060], ["M9", 543.104, 125.060], ["M9", 543.104, 126.060], ["M9", 543.104, 127.060], ["M9", 543.104, 128.060], ["M9", 543.104, 129.060], ["M9", 543.104, 130.060], ["M9", 543.104, 131.060], ["M9", 543.104, 132.060], ["M9", 543.104, 133.060], ["M9", 543.104, 134.060], ["M9", 543.104, 135.060], ["M9", 543.104, 136.060], ["M9", 543.104, 137.060], ["M9", 543.104, 225.060], ["M9", 543.104, 226.060], ["M9", 543.104, 227.060], ["M9", 543.104, 228.060], ["M9", 543.104, 229.060], ["M9", 543.104, 230.060], ["M9", 543.104, 231.060], ["M9", 543.104, 232.060], ["M9", 543.104, 233.060], ["M9", 543.104, 234.060], ["M9", 543.104, 235.060], ["M9", 543.104, 236.060], ["M9", 543.104, 237.060], ["M9", 593.104, 75.060], ["M9", 593.104, 76.060], ["M9", 593.104, 77.060], ["M9", 593.104, 78.060], ["M9", 593.104, 79.060], ["M9", 593.104, 80.060], ["M9", 593.104, 81.060], ["M9", 593.104, 82.060], ["M9", 593.104, 83.060], ["M9", 593.104, 84.060], ["M9", 593.104, 85.060], ["M9", 593.104, 86.060], ["M9", 593.104, 87.060], ["M9", 593.104, 175.060], ["M9", 593.104, 176.060], ["M9", 593.104, 177.060], ["M9", 593.104, 178.060], ["M9", 593.104, 179.060], ["M9", 593.104, 180.060], ["M9", 593.104, 181.060], ["M9", 593.104, 182.060], ["M9", 593.104, 183.060], ["M9", 593.104, 184.060], ["M9", 593.104, 185.060], ["M9", 593.104, 186.060], ["M9", 593.104, 187.060], ["M9", 593.104, 275.060], ["M9", 593.104, 276.060], ["M9", 593.104, 277.060], ["M9", 593.104, 278.060], ["M9", 593.104, 279.060], ["M9", 593.104, 280.060], ["M9", 593.104, 281.060], ["M9", 593.104, 282.060], ["M9", 593.104, 283.060], ["M9", 593.104, 284.060], ["M9", 593.104, 285.060], ["M9", 593.104, 286.060], ["M9", 593.104, 287.060]]
sources.VSS = [["M9", 39.904, 75.060], ["M9", 39.904, 76.060], ["M9", 39.904, 77.060], ["M9", 39.904, 78.060], ["M9", 39.904, 79.060], ["M9", 39.904, 80.060], ["M9", 39.904, 81.060], ["M9", 39.904, 82.060], ["M9", 39.904, 83.060], ["M9", 39.904, 84.060], ["M9", 39.904, 85.060], ["M9", 39.904, 86.060], ["M9", 39.904, 87.060], ["M9", 39.904, 175.060], ["M9", 39.904, 176.060], ["M9", 39.904, 177.060], ["M9", 39.904, 178.060], ["M9", 39.904, 179.060], ["M9", 39.904, 180.060], ["M9", 39.904, 181.060], ["M9", 39.904, 182.060], ["M9", 39.904, 183.060], ["M9", 39.904, 184.060], ["M9", 39.904, 185.060], ["M9", 39.904, 186.060], ["M9", 39.904, 187.060], ["M9", 39.904, 275.060], ["M9", 39.904, 276.060], ["M9", 39.904, 277.060], ["M9", 39.904, 278.060], ["M9", 39.904, 279.060], ["M9", 39.904, 280.060], ["M9", 39.904, 281.060], ["M9", 39.904, 282.060], ["M9", 39.904, 283.060], ["M9", 39.904, 284.060], ["M9", 39.904, 285.060], ["M9", 39.904, 286.060], ["M9", 39.904, 287.060], ["M9", 89.904, 25.060], ["M9", 89.904, 26.060], ["M9", 89.904, 27.060], ["M9", 89.904, 28.060], ["M9", 89.904, 29.060], ["M9", 89.904, 30.060], ["M9", 89.904, 31.060], ["M9", 89.904, 32.060], ["M9", 89.904, 33.060], ["M9", 89.904, 34.060], ["M9", 89.904, 35.060], ["M9", 89.904, 36.060], ["M9", 89.904, 37.060], ["M9", 89.904, 125.060], ["M9", 89.904, 126.060], ["M9", 89.904, 127.060], ["M9", 89.904, 128.060], ["M9", 89.904, 129.060], ["M9", 89.904, 130.060], ["M9", 89.904, 131.060], ["M9", 89.904, 132.060], ["M9", 89.904, 133.060], ["M9", 89.904, 134.060], ["M9", 89.904, 135.060], ["M9", 89.904, 136.060], ["M9", 89.904, 137.060], ["M9", 89.904, 225.060], ["M9", 89.904, 226.060], ["M9", 89.904, 227.060], ["M9", 89.904, 228.060], ["M9", 89.904, 229.060], ["M9", 89.904, 230.060], ["M9", 89.904, 231.060], ["M9", 89.904, 232.060], ["M9", 89.904, 233.060], ["M9", 89.904, 234.060], ["M9", 89.904, 235.060], ["M9", 89.904, 236.060], ["M9", 89.904, 237.060], ["M9", 139.904, 75.060], ["M9", 139.904, 76.060], ["M9", 139.904, 77.060], ["M9", 139.904, 78.060], ["M9", 139.904, 79.060], ["M9", 139.904, 80.060], ["M9", 139.904, 81.060], ["M9", 139.904, 82.060], ["M9", 139.904, 83.060], ["M9", 139.904, 84.060], ["M9", 139.904, 85.060], ["M9", 139.904, 86.060], ["M9", 139.904, 87.060], ["M9", 139.904, 175.060], ["M9", 139.904, 176.060], ["M9", 139.904, 177.060], ["M9", 139.904, 178.060], ["M9", 139.904, 179.060], ["M9", 139.904, 180.060], ["M9", 139.904, 181.060], ["M9", 139.904, 182.060], ["M9", 139.904, 183.060], ["M9", 139.904, 184.060], ["M9", 139.904, 185.060], ["M9", 139.904, 186.060], ["M9", 139.904, 187.060], ["M9", 139.904, 275.060], ["M9", 139.904, 276.060], ["M9", 139.904, 277.060], ["M9", 139.904, 278.060], ["M9", 139.904, 279.060], ["M9", 139.904, 280.060], ["M9", 139.904, 281.060], ["M9", 139.904, 282.060], ["M9", 139.904, 283.060], ["M9", 139.904, 284.060], ["M9", 139.904, 285.060], ["M9", 139.904, 286.060], ["M9", 139.904, 287.060], ["M9", 189.904, 25.060], ["M9", 189.904, 26.060], ["M9", 189.904, 27.060], ["M9", 189.904, 28.060], ["M9", 189.904, 29.060], ["M9", 189.904, 30.060], ["M9", 189.904, 31.060], ["M9", 189.904, 32.060], ["M9", 189.904, 33.060], ["M9", 189.904, 34.060], ["M9", 189.904, 35.060], ["M9", 189.904, 36.060], ["M9", 189.904, 37.060], ["M9", 189.904, 125.060], ["M9", 189.904, 126.060], ["M9", 189.904, 127.060], ["M9", 189.904, 128.060], ["M9", 189.904, 129.060], ["M9", 189.904, 130.060], ["M9", 189.904, 131.060], ["M9", 189.904, 132.060], ["M9", 189.904, 133.060], ["M9", 189.904, 134.060], ["M9", 189.904, 135.060], ["M9", 189.904, 136.060], ["M9", 189.904, 137.060], ["M9", 189.904, 225.060], ["M9", 189.904, 226.060], ["M9", 189.904, 227.060], ["M9", 189.904, 228.060], ["M9", 189.904, 229.060], ["M9", 189.904, 230.060], ["M9", 189.904, 231.060], ["M9", 189.904, 232.060], ["M9", 189.904, 233.060], ["M9", 189.904, 234.060], ["M9", 189.904, 235.060], ["M9", 189.904, 236.060], ["M9", 189.904, 237.060], ["M9", 239.904, 75.060], ["M9", 239.904, 76.060], ["M9", 239.904, 77.060], ["M9", 239.904, 78.060], ["M9", 239.904, 79.060], ["M9", 239.904, 80.060], ["M9", 239.904, 81.060], ["M9", 239.904, 82.060], ["M9", 239.904, 83.060], ["M9", 239.904, 84.060], ["M9", 239.904, 85.060], ["M9", 239.904, 86.060], ["M9", 239.904, 87.060], ["M9", 239.904, 175.060], ["M9", 239.904, 176.060], ["M9", 239.904, 177.060], ["M9", 239.904, 178.060], ["M9", 239.904, 179.060], ["M9", 239.904, 180.060], ["M9", 239.904, 181.060], ["M9", 239.904, 182.060], ["M9", 239.904, 183.060], ["M9", 239.904, 184.060], ["M9", 239.904, 185.060], ["M9", 239.904, 186.060], ["M9", 239.904, 187.060], ["M9", 239.904, 275.060], ["M9", 239.904, 276.060], ["M9", 239.904, 277.060], ["M9", 239.904, 278.060], ["M9", 239.904, 279.060], ["M9", 239.904, 280.060], ["M9", 239.904, 281.060], ["M9", 239.904, 282.060], ["M9", 239.904, 283.060], ["M9", 239.904, 284.060], ["M9", 239.904, 285.060], ["M9", 239.904, 286.060], ["M9", 239.904, 287.060], ["M9", 289.904, 25.060], ["M9", 289.904, 26.060], ["M9", 289.904, 27.060], ["M9", 289.904, 28.060], ["M9", 289.904, 29.060], ["M9", 289.904, 30.060], ["M9", 289.904, 31.060], ["M9", 289.904, 32.060], ["M9", 289.904, 33.060], ["M9", 289.904, 34.060], ["M9", 289.904, 35.060], ["M9", 289.904, 36.060], ["M9", 289.904, 37.060], ["M9", 289.904, 125.060], ["M9", 289.904, 126.060], ["M9", 289.904, 127.060], ["M9", 289.904, 128.060], ["M9", 289.904, 129.060], ["M9", 289.904, 130.060], ["M9", 289.904, 131.060], ["M9", 289.904, 132.060], ["M9", 289.904, 133.060], ["M9", 289.904, 134.060], ["M9", 289.904, 135.060], ["M9", 289.904, 136.060], ["M9", 289.904, 137.060], ["M9", 289.904, 225.060], ["M9", 289.904, 226.060], ["M9", 289.904, 227.060], ["M9", 289.904, 228.060], ["M9", 289.904, 229.060], ["M9", 289.904, 230.060], ["M9", 289.904, 231.060], ["M9", 289.904, 232.060], ["M9", 289.904, 233.060], ["M9", 289.904, 234.060], ["M9", 289.904, 235.060], ["M9", 289.904, 236.060], ["M9", 289.904, 237.060], ["M9", 339.904, 75.060], ["M9", 339.904, 76.060], ["M9", 339.904, 77.060], ["M9", 339.904, 78.060], ["M9", 339.904, 79.060], ["M9", 339.904, 80.060], ["M9", 339.904, 81.060], ["M9", 339.904, 82.060], ["M9", 339.904, 83.060], ["M9", 339.904, 84.060], ["M9", 339.904, 85.060], ["M9", 339.904, 86.060], ["M9", 339.904, 87.060], ["M9", 339.904, 175.060], ["M9", 339.904, 176.060], ["M9", 339.904, 177.060], ["M9", 339.904, 178.060], ["M9", 339.904, 179.060], ["M9", 339.904, 180.060], ["M9", 339.904, 181.060], ["M9", 339.904, 182.060], ["M9", 339.904, 183.060], ["M9", 339.904, 184.060], ["M9", 339.904, 185.060], ["M9", 339.904, 186.060], ["M9", 339.904, 187.060], ["M9", 339.904, 275.060], ["M9", 339.904, 276.060], ["M9", 339.904, 277.060], ["M9", 339.904, 278.060], ["M9", 339.904, 279.060], ["M9", 339.904, 280.060], ["M9", 339.904, 281.060], ["M9", 339.904, 282.060], ["M9", 339.904, 283.060], ["M9", 339.904, 284.060], ["M9", 339.904, 285.060], ["M9", 339.904, 286.060], ["M9", 339.904, 287.060], ["M9", 389.904, 25.060], ["M9", 389.904, 26.060], ["M9", 389.904, 27.060], ["M9", 389.904, 28.060], ["M9", 389.904, 29.060], ["M9", 389.904, 30.060], ["M9", 389.904, 31.060], ["M9", 389.904, 32.060], ["M9", 389.904, 33.060], ["M9", 389.904, 34.060], ["M9", 389.904, 35.060], ["M9", 389.904, 36.060], ["M9", 389.904, 37.060], ["M9", 389.904, 125.060], ["M9", 389.904, 126.060], ["M9", 389.904, 127.060], ["M9", 389.904, 128.060], ["M9", 389.904, 129.060], ["M9", 389.904, 130.060], ["M9", 389.904, 131.060], ["M9", 389.904, 132.060], ["M9", 389.904, 133.060], ["M9", 389.904, 134.060], ["M9", 389.904, 135.060], ["M9", 389.904, 136.060], ["M9", 389.904, 137.060], ["M9", 389.904, 225.060], ["M9", 389.904, 226.060], ["M9", 389.904, 227.060], ["M9", 389.904, 228.060], ["M9", 389.904, 229.060], ["M9", 389.904, 230.060], ["M9", 389.904, 231.060], ["M9", 389.904, 232.060], ["M9", 389.904, 233.060], ["M9", 389.904, 234.060], ["M9", 389.904, 235.060], ["M9", 389.904, 236.060], ["M9", 389.904, 237.060], ["M9", 439.904, 75.060], ["M9", 439.904, 76.060], ["M9", 439.904, 77.060], ["M9", 439.904, 78.060], ["M9", 439.904, 79.060], ["M9", 439.904, 80.060], ["M9", 439.904, 81.060], ["M9", 439.904, 82.060], ["M9", 439.904, 83.060], ["M9", 439.904, 84.060], ["M9", 439.904, 85.060], ["M9", 439.904, 86.060], ["M9", 439.904, 87.060], ["M9", 439.904, 175.060], ["M9", 439.904, 176.060], ["M9", 439.904, 177.060], ["M9", 439.904, 178.060], ["M9", 439.904, 179.060], ["M9", 439.904, 180.060], ["M9", 439.904, 181.060], ["M9", 439.904, 182.060], ["M9", 439.904, 183.060], ["M9", 439.904, 184.060], ["M9", 439.904, 185.060], ["M9", 439.904, 186.060], ["M9", 439.904, 187.060], ["M9", 439.904, 275.060], ["M9", 439.904, 276.060], ["M9", 439.904, 277.060], ["M9", 439.904, 278.060], ["M9", 439.904, 279.060], ["M9", 439.904, 280.060], ["M9", 439.904, 281.060], ["M9", 439.904, 282.060], ["M9", 439.904, 283.060], ["M9", 439.904, 284.060], ["M9", 439.904, 285.060], ["M9", 439.904, 286.060], ["M9", 439.904, 287.060], ["M9", 489.904, 25.060], ["M9", 489.904, 26.060], ["M9", 489.904, 27.060], ["M9", 489.904, 28.060], ["M9", 489.904, 29.060], ["M9", 489.904, 30.060], ["M9", 489.904, 31.060], ["M9", 489.904, 32.060], ["M9", 489.904, 33.060], ["M9", 489.904, 34.060], ["M9", 489.904, 35.060], ["M9", 489.904, 36.060], ["M9", 489.904, 37.060], ["M9", 489.904, 125.060], ["M9", 489.904, 126.060], ["M9", 489.904, 127.060], ["M9", 489.904, 128.060], ["M9", 489.904, 129.060], ["M9", 489.904, 130.060], ["M9", 489.904, 131.060], ["M9", 489.904, 132.060], ["M9", 489.904, 133.060], ["M9", 489.904, 134.060], ["M9", 489.904, 135.060], ["M9", 489.904, 136.060], ["M9", 489.904, 137.060], ["M9", 489.904, 225.060], ["M9", 489.904, 226.060], ["M9", 489.904, 227.060], ["M9", 489.904, 228.060], ["M9", 489.904, 229.060], ["M9", 489.904, 230.060], ["M9", 489.904, 231.060], ["M9", 489.904, 232.060], ["M9", 489.904, 233.060], ["M9", 489.904, 234.060], ["M9", 489.904, 235.060], ["M9", 489.904, 236.060], ["M9", 489.904, 237.060], ["M9", 539.904, 75.060], ["M9", 539.904, 76.060], ["M9", 539.904, 77.060], ["M9", 539.904, 78.060], ["M9", 539.904, 79.060], ["M9", 539.904, 80.060], ["M9", 539.904, 81.060], ["M9", 539.904, 82.060], ["M9", 539.904, 83.060], ["M9", 539.904, 84.060], ["M9", 539.904, 85.060], ["M9", 539.904, 86.060], ["M9", 539.904, 87.060], ["M9", 539.904, 175.060], ["M9", 539.904, 176.060], ["M9", 539.904, 177.060], ["M9", 539.904, 178.060], ["M9", 539.904, 179.060], ["M9", 539.904, 180.060], ["M9", 539.904, 181.060], ["M9", 539.904, 182.060], ["M9", 539.904, 183.060], ["M9", 539.904, 184.060], ["M9", 539.904, 185.060], ["M9", 539.904, 186.060], ["M9", 539.904, 187.060], ["M9", 539.904, 275.060], ["M9", 539.904, 276.060], ["M9", 539.904, 277.060], ["M9", 539.904, 278.060], ["M9", 539.904, 279.060], ["M9", 539.904, 280.060], ["M9", 539.904, 281.060], ["M9", 539.904, 282.060], ["M9", 539.904, 283.060], ["M9", 539.904, 284.060], ["M9", 539.904, 285.060], ["M9", 539.904, 286.060], ["M9", 539.904, 287.060], ["M9", 589.904, 25.060], ["M9", 589.904, 26.060], ["M9", 589.904, 27.060], ["M9", 589.904, 28.060], ["M9", 589.904, 29.060], ["M9", 589.904, 30.060], ["M9", 589.904, 31.060], ["M9", 589.904, 32.060], ["M9", 589.904, 33.060], ["M9", 589.904, 34.060], ["M9", 589.904, 35.060], ["M9", 589.904, 36.060], ["M9", 589.904, 37.060], ["M9", 589.904, 125.060], ["M9", 589.904, 126.060], ["M9", 589.904, 127.060], ["M9", 589.904, 128.060], ["M9", 589.904, 129.060], ["M9", 589.904, 130.060], ["M9", 589.904, 131.060], ["M9", 589.904, 132.060], ["M9", 589.904, 133.060], ["M9", 589.904, 134.060], ["M9", 589.904, 135.060], ["M9", 589.904, 136.060], ["M9", 589.904, 137.060], ["M9", 589.904, 225.060], ["M9", 589.904, 226.060], ["M9", 589.904, 227.060], ["M9", 589.904, 228.060], ["M9", 589.904, 229.060], ["M9", 589.904, 230.060], ["M9", 589.904, 231.060], ["M9", 589.904, 232.060], ["M9", 589.904, 233.060], ["M9", 589.904, 234.060], ["M9", 589.904, 235.060], ["M9", 589.904, 236.060], ["M9", 589.904, 237.060]]
