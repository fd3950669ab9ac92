[power]
# Feed points along the M9 straps of each net under every bump's 16 um pad, one bump a rail every
# 50 um on a checkerboard, as 'make bump-sites' prints them from the database.
sources.VDD = [
    ["M9", 30.000, 14.200], ["M9", 30.000, 16.200], ["M9", 30.000, 18.200], ["M9", 30.000, 20.200], ["M9", 30.000, 22.200], ["M9", 30.000, 24.200], ["M9", 30.000, 26.200],
    ["M9", 25.000, 14.200], ["M9", 25.000, 16.200], ["M9", 25.000, 18.200], ["M9", 25.000, 20.200], ["M9", 25.000, 22.200], ["M9", 25.000, 24.200], ["M9", 25.000, 26.200],
    ["M9", 20.000, 14.200], ["M9", 20.000, 16.200], ["M9", 20.000, 18.200], ["M9", 20.000, 20.200], ["M9", 20.000, 22.200], ["M9", 20.000, 24.200], ["M9", 20.000, 26.200],
    ["M9", 30.000, 64.200], ["M9", 30.000, 66.200], ["M9", 30.000, 68.200], ["M9", 30.000, 70.200], ["M9", 30.000, 72.200], ["M9", 30.000, 74.200], ["M9", 30.000, 76.200],
    ["M9", 25.000, 64.200], ["M9", 25.000, 66.200], ["M9", 25.000, 68.200], ["M9", 25.000, 70.200], ["M9", 25.000, 72.200], ["M9", 25.000, 74.200], ["M9", 25.000, 76.200],
    ["M9", 20.000, 64.200], ["M9", 20.000, 66.200], ["M9", 20.000, 68.200], ["M9", 20.000, 70.200], ["M9", 20.000, 72.200], ["M9", 20.000, 74.200], ["M9", 20.000, 76.200],
    ["M9", 30.000, 114.200], ["M9", 30.000, 116.200], ["M9", 30.000, 118.200], ["M9", 30.000, 120.200], ["M9", 30.000, 122.200], ["M9", 30.000, 124.200], ["M9", 30.000, 126.200],
    ["M9", 25.000, 114.200], ["M9", 25.000, 116.200], ["M9", 25.000, 118.200], ["M9", 25.000, 120.200], ["M9", 25.000, 122.200], ["M9", 25.000, 124.200], ["M9", 25.000, 126.200],
    ["M9", 20.000, 114.200], ["M9", 20.000, 116.200], ["M9", 20.000, 118.200], ["M9", 20.000, 120.200], ["M9", 20.000, 122.200], ["M9", 20.000, 124.200], ["M9", 20.000, 126.200],
    ["M9", 80.000, 14.200], ["M9", 80.000, 16.200], ["M9", 80.000, 18.200], ["M9", 80.000, 20.200], ["M9", 80.000, 22.200], ["M9", 80.000, 24.200], ["M9", 80.000, 26.200],
    ["M9", 75.000, 14.200], ["M9", 75.000, 16.200], ["M9", 75.000, 18.200], ["M9", 75.000, 20.200], ["M9", 75.000, 22.200], ["M9", 75.000, 24.200], ["M9", 75.000, 26.200],
    ["M9", 70.000, 14.200], ["M9", 70.000, 16.200], ["M9", 70.000, 18.200], ["M9", 70.000, 20.200], ["M9", 70.000, 22.200], ["M9", 70.000, 24.200], ["M9", 70.000, 26.200],
    ["M9", 80.000, 64.200], ["M9", 80.000, 66.200], ["M9", 80.000, 68.200], ["M9", 80.000, 70.200], ["M9", 80.000, 72.200], ["M9", 80.000, 74.200], ["M9", 80.000, 76.200],
    ["M9", 75.000, 64.200], ["M9", 75.000, 66.200], ["M9", 75.000, 68.200], ["M9", 75.000, 70.200], ["M9", 75.000, 72.200], ["M9", 75.000, 74.200], ["M9", 75.000, 76.200],
    ["M9", 70.000, 64.200], ["M9", 70.000, 66.200], ["M9", 70.000, 68.200], ["M9", 70.000, 70.200], ["M9", 70.000, 72.200], ["M9", 70.000, 74.200], ["M9", 70.000, 76.200],
    ["M9", 80.000, 114.200], ["M9", 80.000, 116.200], ["M9", 80.000, 118.200], ["M9", 80.000, 120.200], ["M9", 80.000, 122.200], ["M9", 80.000, 124.200], ["M9", 80.000, 126.200],
    ["M9", 75.000, 114.200], ["M9", 75.000, 116.200], ["M9", 75.000, 118.200], ["M9", 75.000, 120.200], ["M9", 75.000, 122.200], ["M9", 75.000, 124.200], ["M9", 75.000, 126.200],
    ["M9", 70.000, 114.200], ["M9", 70.000, 116.200], ["M9", 70.000, 118.200], ["M9", 70.000, 120.200], ["M9", 70.000, 122.200], ["M9", 70.000, 124.200], ["M9", 70.000, 126.200],
    ["M9", 130.000, 14.200], ["M9", 130.000, 16.200], ["M9", 130.000, 18.200], ["M9", 130.000, 20.200], ["M9", 130.000, 22.200], ["M9", 130.000, 24.200], ["M9", 130.000, 26.200],
    ["M9", 125.000, 14.200], ["M9", 125.000, 16.200], ["M9", 125.000, 18.200], ["M9", 125.000, 20.200], ["M9", 125.000, 22.200], ["M9", 125.000, 24.200], ["M9", 125.000, 26.200],
    ["M9", 120.000, 14.200], ["M9", 120.000, 16.200], ["M9", 120.000, 18.200], ["M9", 120.000, 20.200], ["M9", 120.000, 22.200], ["M9", 120.000, 24.200], ["M9", 120.000, 26.200],
    ["M9", 130.000, 64.200], ["M9", 130.000, 66.200], ["M9", 130.000, 68.200], ["M9", 130.000, 70.200], ["M9", 130.000, 72.200], ["M9", 130.000, 74.200], ["M9", 130.000, 76.200],
    ["M9", 125.000, 64.200], ["M9", 125.000, 66.200], ["M9", 125.000, 68.200], ["M9", 125.000, 70.200], ["M9", 125.000, 72.200], ["M9", 125.000, 74.200], ["M9", 125.000, 76.200],
    ["M9", 120.000, 64.200], ["M9", 120.000, 66.200], ["M9", 120.000, 68.200], ["M9", 120.000, 70.200], ["M9", 120.000, 72.200], ["M9", 120.000, 74.200], ["M9", 120.000, 76.200],
    ["M9", 130.000, 114.200], ["M9", 130.000, 116.200], ["M9", 130.000, 118.200], ["M9", 130.000, 120.200], ["M9", 130.000, 122.200], ["M9", 130.000, 124.200], ["M9", 130.000, 126.200],
    ["M9", 125.000, 114.200], ["M9", 125.000, 116.200], ["M9", 125.000, 118.200], ["M9", 125.000, 120.200], ["M9", 125.000, 122.200], ["M9", 125.000, 124.200], ["M9", 125.000, 126.200],
    ["M9", 120.000, 114.200], ["M9", 120.000, 116.200], ["M9", 120.000, 118.200], ["M9", 120.000, 120.200], ["M9", 120.000, 122.200], ["M9", 120.000, 124.200], ["M9", 120.000, 126.200],
    ["M9", 180.000, 14.200], ["M9", 180.000, 16.200], ["M9", 180.000, 18.200], ["M9", 180.000, 20.200], ["M9", 180.000, 22.200], ["M9", 180.000, 24.200], ["M9", 180.000, 26.200],
    ["M9", 175.000, 14.200], ["M9", 175.000, 16.200], ["M9", 175.000, 18.200], ["M9", 175.000, 20.200], ["M9", 175.000, 22.200], ["M9", 175.000, 24.200], ["M9", 175.000, 26.200],
    ["M9", 170.000, 14.200], ["M9", 170.000, 16.200], ["M9", 170.000, 18.200], ["M9", 170.000, 20.200], ["M9", 170.000, 22.200], ["M9", 170.000, 24.200], ["M9", 170.000, 26.200],
    ["M9", 180.000, 64.200], ["M9", 180.000, 66.200], ["M9", 180.000, 68.200], ["M9", 180.000, 70.200], ["M9", 180.000, 72.200], ["M9", 180.000, 74.200], ["M9", 180.000, 76.200],
    ["M9", 175.000, 64.200], ["M9", 175.000, 66.200], ["M9", 175.000, 68.200], ["M9", 175.000, 70.200], ["M9", 175.000, 72.200], ["M9", 175.000, 74.200], ["M9", 175.000, 76.200],
    ["M9", 170.000, 64.200], ["M9", 170.000, 66.200], ["M9", 170.000, 68.200], ["M9", 170.000, 70.200], ["M9", 170.000, 72.200], ["M9", 170.000, 74.200], ["M9", 170.000, 76.200],
    ["M9", 180.000, 114.200], ["M9", 180.000, 116.200], ["M9", 180.000, 118.200], ["M9", 180.000, 120.200], ["M9", 180.000, 122.200], ["M9", 180.000, 124.200], ["M9", 180.000, 126.200],
    ["M9", 175.000, 114.200], ["M9", 175.000, 116.200], ["M9", 175.000, 118.200], ["M9", 175.000, 120.200], ["M9", 175.000, 122.200], ["M9", 175.000, 124.200], ["M9", 175.000, 126.200],
    ["M9", 170.000, 114.200], ["M9", 170.000, 116.200], ["M9", 170.000, 118.200], ["M9", 170.000, 120.200], ["M9", 170.000, 122.200], ["M9", 170.000, 124.200], ["M9", 170.000, 126.200],
    ["M9", 230.000, 14.200], ["M9", 230.000, 16.200], ["M9", 230.000, 18.200], ["M9", 230.000, 20.200], ["M9", 230.000, 22.200], ["M9", 230.000, 24.200], ["M9", 230.000, 26.200],
    ["M9", 225.000, 14.200], ["M9", 225.000, 16.200], ["M9", 225.000, 18.200], ["M9", 225.000, 20.200], ["M9", 225.000, 22.200], ["M9", 225.000, 24.200], ["M9", 225.000, 26.200],
    ["M9", 220.000, 14.200], ["M9", 220.000, 16.200], ["M9", 220.000, 18.200], ["M9", 220.000, 20.200], ["M9", 220.000, 22.200], ["M9", 220.000, 24.200], ["M9", 220.000, 26.200],
    ["M9", 230.000, 64.200], ["M9", 230.000, 66.200], ["M9", 230.000, 68.200], ["M9", 230.000, 70.200], ["M9", 230.000, 72.200], ["M9", 230.000, 74.200], ["M9", 230.000, 76.200],
    ["M9", 225.000, 64.200], ["M9", 225.000, 66.200], ["M9", 225.000, 68.200], ["M9", 225.000, 70.200], ["M9", 225.000, 72.200], ["M9", 225.000, 74.200], ["M9", 225.000, 76.200],
    ["M9", 220.000, 64.200], ["M9", 220.000, 66.200], ["M9", 220.000, 68.200], ["M9", 220.000, 70.200], ["M9", 220.000, 72.200], ["M9", 220.000, 74.200], ["M9", 220.000, 76.200],
    ["M9", 230.000, 114.200], ["M9", 230.000, 116.200], ["M9", 230.000, 118.200], ["M9", 230.000, 120.200], ["M9", 230.000, 122.200], ["M9", 230.000, 124.200], ["M9", 230.000, 126.200],
    ["M9", 225.000, 114.200], ["M9", 225.000, 116.200], ["M9", 225.000, 118.200], ["M9", 225.000, 120.200], ["M9", 225.000, 122.200], ["M9", 225.000, 124.200], ["M9", 225.000, 126.200],
    ["M9", 220.000, 114.200], ["M9", 220.000, 116.200], ["M9", 220.000, 118.200], ["M9", 220.000, 120.200], ["M9", 220.000, 122.200], ["M9", 220.000, 124.200], ["M9", 220.000, 126.200],
    ["M9", 280.000, 14.200], ["M9", 280.000, 16.200], ["M9", 280.000, 18.200], ["M9", 280.000, 20.200], ["M9", 280.000, 22.200], ["M9", 280.000, 24.200], ["M9", 280.000, 26.200],
    ["M9", 275.000, 14.200], ["M9", 275.000, 16.200], ["M9", 275.000, 18.200], ["M9", 275.000, 20.200], ["M9", 275.000, 22.200], ["M9", 275.000, 24.200], ["M9", 275.000, 26.200],
    ["M9", 270.000, 14.200], ["M9", 270.000, 16.200], ["M9", 270.000, 18.200], ["M9", 270.000, 20.200], ["M9", 270.000, 22.200], ["M9", 270.000, 24.200], ["M9", 270.000, 26.200],
    ["M9", 280.000, 64.200], ["M9", 280.000, 66.200], ["M9", 280.000, 68.200], ["M9", 280.000, 70.200], ["M9", 280.000, 72.200], ["M9", 280.000, 74.200], ["M9", 280.000, 76.200],
    ["M9", 275.000, 64.200], ["M9", 275.000, 66.200], ["M9", 275.000, 68.200], ["M9", 275.000, 70.200], ["M9", 275.000, 72.200], ["M9", 275.000, 74.200], ["M9", 275.000, 76.200],
    ["M9", 270.000, 64.200], ["M9", 270.000, 66.200], ["M9", 270.000, 68.200], ["M9", 270.000, 70.200], ["M9", 270.000, 72.200], ["M9", 270.000, 74.200], ["M9", 270.000, 76.200],
    ["M9", 280.000, 114.200], ["M9", 280.000, 116.200], ["M9", 280.000, 118.200], ["M9", 280.000, 120.200], ["M9", 280.000, 122.200], ["M9", 280.000, 124.200], ["M9", 280.000, 126.200],
    ["M9", 275.000, 114.200], ["M9", 275.000, 116.200], ["M9", 275.000, 118.200], ["M9", 275.000, 120.200], ["M9", 275.000, 122.200], ["M9", 275.000, 124.200], ["M9", 275.000, 126.200],
    ["M9", 270.000, 114.200], ["M9", 270.000, 116.200], ["M9", 270.000, 118.200], ["M9", 270.000, 120.200], ["M9", 270.000, 122.200], ["M9", 270.000, 124.200], ["M9", 270.000, 126.200],
    ["M9", 330.000, 14.200], ["M9", 330.000, 16.200], ["M9", 330.000, 18.200], ["M9", 330.000, 20.200], ["M9", 330.000, 22.200], ["M9", 330.000, 24.200], ["M9", 330.000, 26.200],
    ["M9", 325.000, 14.200], ["M9", 325.000, 16.200], ["M9", 325.000, 18.200], ["M9", 325.000, 20.200], ["M9", 325.000, 22.200], ["M9", 325.000, 24.200], ["M9", 325.000, 26.200],
    ["M9", 320.000, 14.200], ["M9", 320.000, 16.200], ["M9", 320.000, 18.200], ["M9", 320.000, 20.200], ["M9", 320.000, 22.200], ["M9", 320.000, 24.200], ["M9", 320.000, 26.200],
    ["M9", 330.000, 64.200], ["M9", 330.000, 66.200], ["M9", 330.000, 68.200], ["M9", 330.000, 70.200], ["M9", 330.000, 72.200], ["M9", 330.000, 74.200], ["M9", 330.000, 76.200],
    ["M9", 325.000, 64.200], ["M9", 325.000, 66.200], ["M9", 325.000, 68.200], ["M9", 325.000, 70.200], ["M9", 325.000, 72.200], ["M9", 325.000, 74.200], ["M9", 325.000, 76.200],
    ["M9", 320.000, 64.200], ["M9", 320.000, 66.200], ["M9", 320.000, 68.200], ["M9", 320.000, 70.200], ["M9", 320.000, 72.200], ["M9", 320.000, 74.200], ["M9", 320.000, 76.200],
    ["M9", 330.000, 114.200], ["M9", 330.000, 116.200], ["M9", 330.000, 118.200], ["M9", 330.000, 120.200], ["M9", 330.000, 122.200], ["M9", 330.000, 124.200], ["M9", 330.000, 126.200],
    ["M9", 325.000, 114.200], ["M9", 325.000, 116.200], ["M9", 325.000, 118.200], ["M9", 325.000, 120.200], ["M9", 325.000, 122.200], ["M9", 325.000, 124.200], ["M9", 325.000, 126.200],
    ["M9", 320.000, 114.200], ["M9", 320.000, 116.200], ["M9", 320.000, 118.200], ["M9", 320.000, 120.200], ["M9", 320.000, 122.200], ["M9", 320.000, 124.200], ["M9", 320.000, 126.200],
    ["M9", 380.000, 14.200], ["M9", 380.000, 16.200], ["M9", 380.000, 18.200], ["M9", 380.000, 20.200], ["M9", 380.000, 22.200], ["M9", 380.000, 24.200], ["M9", 380.000, 26.200],
    ["M9", 375.000, 14.200], ["M9", 375.000, 16.200], ["M9", 375.000, 18.200], ["M9", 375.000, 20.200], ["M9", 375.000, 22.200], ["M9", 375.000, 24.200], ["M9", 375.000, 26.200],
    ["M9", 370.000, 14.200], ["M9", 370.000, 16.200], ["M9", 370.000, 18.200], ["M9", 370.000, 20.200], ["M9", 370.000, 22.200], ["M9", 370.000, 24.200], ["M9", 370.000, 26.200],
    ["M9", 380.000, 64.200], ["M9", 380.000, 66.200], ["M9", 380.000, 68.200], ["M9", 380.000, 70.200], ["M9", 380.000, 72.200], ["M9", 380.000, 74.200], ["M9", 380.000, 76.200],
    ["M9", 375.000, 64.200], ["M9", 375.000, 66.200], ["M9", 375.000, 68.200], ["M9", 375.000, 70.200], ["M9", 375.000, 72.200], ["M9", 375.000, 74.200], ["M9", 375.000, 76.200],
    ["M9", 370.000, 64.200], ["M9", 370.000, 66.200], ["M9", 370.000, 68.200], ["M9", 370.000, 70.200], ["M9", 370.000, 72.200], ["M9", 370.000, 74.200], ["M9", 370.000, 76.200],
    ["M9", 380.000, 114.200], ["M9", 380.000, 116.200], ["M9", 380.000, 118.200], ["M9", 380.000, 120.200], ["M9", 380.000, 122.200], ["M9", 380.000, 124.200], ["M9", 380.000, 126.200],
    ["M9", 375.000, 114.200], ["M9", 375.000, 116.200], ["M9", 375.000, 118.200], ["M9", 375.000, 120.200], ["M9", 375.000, 122.200], ["M9", 375.000, 124.200], ["M9", 375.000, 126.200],
    ["M9", 370.000, 114.200], ["M9", 370.000, 116.200], ["M9", 370.000, 118.200], ["M9", 370.000, 120.200], ["M9", 370.000, 122.200], ["M9", 370.000, 124.200], ["M9", 370.000, 126.200],
    ["M9", 430.000, 14.200], ["M9", 430.000, 16.200], ["M9", 430.000, 18.200], ["M9", 430.000, 20.200], ["M9", 430.000, 22.200], ["M9", 430.000, 24.200], ["M9", 430.000, 26.200],
    ["M9", 425.000, 14.200], ["M9", 425.000, 16.200], ["M9", 425.000, 18.200], ["M9", 425.000, 20.200], ["M9", 425.000, 22.200], ["M9", 425.000, 24.200], ["M9", 425.000, 26.200],
    ["M9", 420.000, 14.200], ["M9", 420.000, 16.200], ["M9", 420.000, 18.200], ["M9", 420.000, 20.200], ["M9", 420.000, 22.200], ["M9", 420.000, 24.200], ["M9", 420.000, 26.200],
    ["M9", 430.000, 64.200], ["M9", 430.000, 66.200], ["M9", 430.000, 68.200], ["M9", 430.000, 70.200], ["M9", 430.000, 72.200], ["M9", 430.000, 74.200], ["M9", 430.000, 76.200],
    ["M9", 425.000, 64.200], ["M9", 425.000, 66.200], ["M9", 425.000, 68.200], ["M9", 425.000, 70.200], ["M9", 425.000, 72.200], ["M9", 425.000, 74.200], ["M9", 425.000, 76.200],
    ["M9", 420.000, 64.200], ["M9", 420.000, 66.200], ["M9", 420.000, 68.200], ["M9", 420.000, 70.200], ["M9", 420.000, 72.200], ["M9", 420.000, 74.200], ["M9", 420.000, 76.200],
    ["M9", 430.000, 114.200], ["M9", 430.000, 116.200], ["M9", 430.000, 118.200], ["M9", 430.000, 120.200], ["M9", 430.000, 122.200], ["M9", 430.000, 124.200], ["M9", 430.000, 126.200],
    ["M9", 425.000, 114.200], ["M9", 425.000, 116.200], ["M9", 425.000, 118.200], ["M9", 425.000, 120.200], ["M9", 425.000, 122.200], ["M9", 425.000, 124.200], ["M9", 425.000, 126.200],
    ["M9", 420.000, 114.200], ["M9", 420.000, 116.200], ["M9", 420.000, 118.200], ["M9", 420.000, 120.200], ["M9", 420.000, 122.200], ["M9", 420.000, 124.200], ["M9", 420.000, 126.200],
    ["M9", 480.000, 14.200], ["M9", 480.000, 16.200], ["M9", 480.000, 18.200], ["M9", 480.000, 20.200], ["M9", 480.000, 22.200], ["M9", 480.000, 24.200], ["M9", 480.000, 26.200],
    ["M9", 475.000, 14.200], ["M9", 475.000, 16.200], ["M9", 475.000, 18.200], ["M9", 475.000, 20.200], ["M9", 475.000, 22.200], ["M9", 475.000, 24.200], ["M9", 475.000, 26.200],
    ["M9", 470.000, 14.200], ["M9", 470.000, 16.200], ["M9", 470.000, 18.200], ["M9", 470.000, 20.200], ["M9", 470.000, 22.200], ["M9", 470.000, 24.200], ["M9", 470.000, 26.200],
    ["M9", 480.000, 64.200], ["M9", 480.000, 66.200], ["M9", 480.000, 68.200], ["M9", 480.000, 70.200], ["M9", 480.000, 72.200], ["M9", 480.000, 74.200], ["M9", 480.000, 76.200],
    ["M9", 475.000, 64.200], ["M9", 475.000, 66.200], ["M9", 475.000, 68.200], ["M9", 475.000, 70.200], ["M9", 475.000, 72.200], ["M9", 475.000, 74.200], ["M9", 475.000, 76.200],
    ["M9", 470.000, 64.200], ["M9", 470.000, 66.200], ["M9", 470.000, 68.200], ["M9", 470.000, 70.200], ["M9", 470.000, 72.200], ["M9", 470.000, 74.200], ["M9", 470.000, 76.200],
    ["M9", 480.000, 114.200], ["M9", 480.000, 116.200], ["M9", 480.000, 118.200], ["M9", 480.000, 120.200], ["M9", 480.000, 122.200], ["M9", 480.000, 124.200], ["M9", 480.000, 126.200],
    ["M9", 475.000, 114.200], ["M9", 475.000, 116.200], ["M9", 475.000, 118.200], ["M9", 475.000, 120.200], ["M9", 475.000, 122.200], ["M9", 475.000, 124.200], ["M9", 475.000, 126.200],
    ["M9", 470.000, 114.200], ["M9", 470.000, 116.200], ["M9", 470.000, 118.200], ["M9", 470.000, 120.200], ["M9", 470.000, 122.200], ["M9", 470.000, 124.200], ["M9", 470.000, 126.200],
    ["M9", 530.000, 14.200], ["M9", 530.000, 16.200], ["M9", 530.000, 18.200], ["M9", 530.000, 20.200], ["M9", 530.000, 22.200], ["M9", 530.000, 24.200], ["M9", 530.000, 26.200],
    ["M9", 525.000, 14.200], ["M9", 525.000, 16.200], ["M9", 525.000, 18.200], ["M9", 525.000, 20.200], ["M9", 525.000, 22.200], ["M9", 525.000, 24.200], ["M9", 525.000, 26.200],
    ["M9", 520.000, 14.200], ["M9", 520.000, 16.200], ["M9", 520.000, 18.200], ["M9", 520.000, 20.200], ["M9", 520.000, 22.200], ["M9", 520.000, 24.200], ["M9", 520.000, 26.200],
    ["M9", 530.000, 64.200], ["M9", 530.000, 66.200], ["M9", 530.000, 68.200], ["M9", 530.000, 70.200], ["M9", 530.000, 72.200], ["M9", 530.000, 74.200], ["M9", 530.000, 76.200],
    ["M9", 525.000, 64.200], ["M9", 525.000, 66.200], ["M9", 525.000, 68.200], ["M9", 525.000, 70.200], ["M9", 525.000, 72.200], ["M9", 525.000, 74.200], ["M9", 525.000, 76.200],
    ["M9", 520.000, 64.200], ["M9", 520.000, 66.200], ["M9", 520.000, 68.200], ["M9", 520.000, 70.200], ["M9", 520.000, 72.200], ["M9", 520.000, 74.200], ["M9", 520.000, 76.200],
    ["M9", 530.000, 114.200], ["M9", 530.000, 116.200], ["M9", 530.000, 118.200], ["M9", 530.000, 120.200], ["M9", 530.000, 122.200], ["M9", 530.000, 124.200], ["M9", 530.000, 126.200],
    ["M9", 525.000, 114.200], ["M9", 525.000, 116.200], ["M9", 525.000, 118.200], ["M9", 525.000, 120.200], ["M9", 525.000, 122.200], ["M9", 525.000, 124.200], ["M9", 525.000, 126.200],
    ["M9", 520.000, 114.200], ["M9", 520.000, 116.200], ["M9", 520.000, 118.200], ["M9", 520.000, 120.200], ["M9", 520.000, 122.200], ["M9", 520.000, 124.200], ["M9", 520.000, 126.200],
    ["M9", 580.000, 14.200], ["M9", 580.000, 16.200], ["M9", 580.000, 18.200], ["M9", 580.000, 20.200], ["M9", 580.000, 22.200], ["M9", 580.000, 24.200], ["M9", 580.000, 26.200],
    ["M9", 575.000, 14.200], ["M9", 575.000, 16.200], ["M9", 575.000, 18.200], ["M9", 575.000, 20.200], ["M9", 575.000, 22.200], ["M9", 575.000, 24.200], ["M9", 575.000, 26.200],
    ["M9", 570.000, 14.200], ["M9", 570.000, 16.200], ["M9", 570.000, 18.200], ["M9", 570.000, 20.200], ["M9", 570.000, 22.200], ["M9", 570.000, 24.200], ["M9", 570.000, 26.200],
    ["M9", 580.000, 64.200], ["M9", 580.000, 66.200], ["M9", 580.000, 68.200], ["M9", 580.000, 70.200], ["M9", 580.000, 72.200], ["M9", 580.000, 74.200], ["M9", 580.000, 76.200],
    ["M9", 575.000, 64.200], ["M9", 575.000, 66.200], ["M9", 575.000, 68.200], ["M9", 575.000, 70.200], ["M9", 575.000, 72.200], ["M9", 575.000, 74.200], ["M9", 575.000, 76.200],
    ["M9", 570.000, 64.200], ["M9", 570.000, 66.200], ["M9", 570.000, 68.200], ["M9", 570.000, 70.200], ["M9", 570.000, 72.200], ["M9", 570.000, 74.200], ["M9", 570.000, 76.200],
    ["M9", 580.000, 114.200], ["M9", 580.000, 116.200], ["M9", 580.000, 118.200], ["M9", 580.000, 120.200], ["M9", 580.000, 122.200], ["M9", 580.000, 124.200], ["M9", 580.000, 126.200],
    ["M9", 575.000, 114.200], ["M9", 575.000, 116.200], ["M9", 575.000, 118.200], ["M9", 575.000, 120.200], ["M9", 575.000, 122.200], ["M9", 575.000, 124.200], ["M9", 575.000, 126.200],
    ["M9", 570.000, 114.200], ["M9", 570.000, 116.200], ["M9", 570.000, 118.200], ["M9", 570.000, 120.200], ["M9", 570.000, 122.200], ["M9", 570.000, 124.200], ["M9", 570.000, 126.200],
]
sources.VSS = [
    ["M9", 52.500, 39.200], ["M9", 52.500, 41.200], ["M9", 52.500, 43.200], ["M9", 52.500, 45.200], ["M9", 52.500, 47.200], ["M9", 52.500, 49.200], ["M9", 52.500, 51.200],
    ["M9", 47.500, 39.200], ["M9", 47.500, 41.200], ["M9", 47.500, 43.200], ["M9", 47.500, 45.200], ["M9", 47.500, 47.200], ["M9", 47.500, 49.200], ["M9", 47.500, 51.200],
    ["M9", 52.500, 89.200], ["M9", 52.500, 91.200], ["M9", 52.500, 93.200], ["M9", 52.500, 95.200], ["M9", 52.500, 97.200], ["M9", 52.500, 99.200], ["M9", 52.500, 101.200],
    ["M9", 47.500, 89.200], ["M9", 47.500, 91.200], ["M9", 47.500, 93.200], ["M9", 47.500, 95.200], ["M9", 47.500, 97.200], ["M9", 47.500, 99.200], ["M9", 47.500, 101.200],
    ["M9", 102.500, 39.200], ["M9", 102.500, 41.200], ["M9", 102.500, 43.200], ["M9", 102.500, 45.200], ["M9", 102.500, 47.200], ["M9", 102.500, 49.200], ["M9", 102.500, 51.200],
    ["M9", 97.500, 39.200], ["M9", 97.500, 41.200], ["M9", 97.500, 43.200], ["M9", 97.500, 45.200], ["M9", 97.500, 47.200], ["M9", 97.500, 49.200], ["M9", 97.500, 51.200],
    ["M9", 102.500, 89.200], ["M9", 102.500, 91.200], ["M9", 102.500, 93.200], ["M9", 102.500, 95.200], ["M9", 102.500, 97.200], ["M9", 102.500, 99.200], ["M9", 102.500, 101.200],
    ["M9", 97.500, 89.200], ["M9", 97.500, 91.200], ["M9", 97.500, 93.200], ["M9", 97.500, 95.200], ["M9", 97.500, 97.200], ["M9", 97.500, 99.200], ["M9", 97.500, 101.200],
    ["M9", 152.500, 39.200], ["M9", 152.500, 41.200], ["M9", 152.500, 43.200], ["M9", 152.500, 45.200], ["M9", 152.500, 47.200], ["M9", 152.500, 49.200], ["M9", 152.500, 51.200],
    ["M9", 147.500, 39.200], ["M9", 147.500, 41.200], ["M9", 147.500, 43.200], ["M9", 147.500, 45.200], ["M9", 147.500, 47.200], ["M9", 147.500, 49.200], ["M9", 147.500, 51.200],
    ["M9", 152.500, 89.200], ["M9", 152.500, 91.200], ["M9", 152.500, 93.200], ["M9", 152.500, 95.200], ["M9", 152.500, 97.200], ["M9", 152.500, 99.200], ["M9", 152.500, 101.200],
    ["M9", 147.500, 89.200], ["M9", 147.500, 91.200], ["M9", 147.500, 93.200], ["M9", 147.500, 95.200], ["M9", 147.500, 97.200], ["M9", 147.500, 99.200], ["M9", 147.500, 101.200],
    ["M9", 202.500, 39.200], ["M9", 202.500, 41.200], ["M9", 202.500, 43.200], ["M9", 202.500, 45.200], ["M9", 202.500, 47.200], ["M9", 202.500, 49.200], ["M9", 202.500, 51.200],
    ["M9", 197.500, 39.200], ["M9", 197.500, 41.200], ["M9", 197.500, 43.200], ["M9", 197.500, 45.200], ["M9", 197.500, 47.200], ["M9", 197.500, 49.200], ["M9", 197.500, 51.200],
    ["M9", 202.500, 89.200], ["M9", 202.500, 91.200], ["M9", 202.500, 93.200], ["M9", 202.500, 95.200], ["M9", 202.500, 97.200], ["M9", 202.500, 99.200], ["M9", 202.500, 101.200],
    ["M9", 197.500, 89.200], ["M9", 197.500, 91.200], ["M9", 197.500, 93.200], ["M9", 197.500, 95.200], ["M9", 197.500, 97.200], ["M9", 197.500, 99.200], ["M9", 197.500, 101.200],
    ["M9", 252.500, 39.200], ["M9", 252.500, 41.200], ["M9", 252.500, 43.200], ["M9", 252.500, 45.200], ["M9", 252.500, 47.200], ["M9", 252.500, 49.200], ["M9", 252.500, 51.200],
    ["M9", 247.500, 39.200], ["M9", 247.500, 41.200], ["M9", 247.500, 43.200], ["M9", 247.500, 45.200], ["M9", 247.500, 47.200], ["M9", 247.500, 49.200], ["M9", 247.500, 51.200],
    ["M9", 252.500, 89.200], ["M9", 252.500, 91.200], ["M9", 252.500, 93.200], ["M9", 252.500, 95.200], ["M9", 252.500, 97.200], ["M9", 252.500, 99.200], ["M9", 252.500, 101.200],
    ["M9", 247.500, 89.200], ["M9", 247.500, 91.200], ["M9", 247.500, 93.200], ["M9", 247.500, 95.200], ["M9", 247.500, 97.200], ["M9", 247.500, 99.200], ["M9", 247.500, 101.200],
    ["M9", 302.500, 39.200], ["M9", 302.500, 41.200], ["M9", 302.500, 43.200], ["M9", 302.500, 45.200], ["M9", 302.500, 47.200], ["M9", 302.500, 49.200], ["M9", 302.500, 51.200],
    ["M9", 297.500, 39.200], ["M9", 297.500, 41.200], ["M9", 297.500, 43.200], ["M9", 297.500, 45.200], ["M9", 297.500, 47.200], ["M9", 297.500, 49.200], ["M9", 297.500, 51.200],
    ["M9", 302.500, 89.200], ["M9", 302.500, 91.200], ["M9", 302.500, 93.200], ["M9", 302.500, 95.200], ["M9", 302.500, 97.200], ["M9", 302.500, 99.200], ["M9", 302.500, 101.200],
    ["M9", 297.500, 89.200], ["M9", 297.500, 91.200], ["M9", 297.500, 93.200], ["M9", 297.500, 95.200], ["M9", 297.500, 97.200], ["M9", 297.500, 99.200], ["M9", 297.500, 101.200],
    ["M9", 352.500, 39.200], ["M9", 352.500, 41.200], ["M9", 352.500, 43.200], ["M9", 352.500, 45.200], ["M9", 352.500, 47.200], ["M9", 352.500, 49.200], ["M9", 352.500, 51.200],
    ["M9", 347.500, 39.200], ["M9", 347.500, 41.200], ["M9", 347.500, 43.200], ["M9", 347.500, 45.200], ["M9", 347.500, 47.200], ["M9", 347.500, 49.200], ["M9", 347.500, 51.200],
    ["M9", 352.500, 89.200], ["M9", 352.500, 91.200], ["M9", 352.500, 93.200], ["M9", 352.500, 95.200], ["M9", 352.500, 97.200], ["M9", 352.500, 99.200], ["M9", 352.500, 101.200],
    ["M9", 347.500, 89.200], ["M9", 347.500, 91.200], ["M9", 347.500, 93.200], ["M9", 347.500, 95.200], ["M9", 347.500, 97.200], ["M9", 347.500, 99.200], ["M9", 347.500, 101.200],
    ["M9", 402.500, 39.200], ["M9", 402.500, 41.200], ["M9", 402.500, 43.200], ["M9", 402.500, 45.200], ["M9", 402.500, 47.200], ["M9", 402.500, 49.200], ["M9", 402.500, 51.200],
    ["M9", 397.500, 39.200], ["M9", 397.500, 41.200], ["M9", 397.500, 43.200], ["M9", 397.500, 45.200], ["M9", 397.500, 47.200], ["M9", 397.500, 49.200], ["M9", 397.500, 51.200],
    ["M9", 402.500, 89.200], ["M9", 402.500, 91.200], ["M9", 402.500, 93.200], ["M9", 402.500, 95.200], ["M9", 402.500, 97.200], ["M9", 402.500, 99.200], ["M9", 402.500, 101.200],
    ["M9", 397.500, 89.200], ["M9", 397.500, 91.200], ["M9", 397.500, 93.200], ["M9", 397.500, 95.200], ["M9", 397.500, 97.200], ["M9", 397.500, 99.200], ["M9", 397.500, 101.200],
    ["M9", 452.500, 39.200], ["M9", 452.500, 41.200], ["M9", 452.500, 43.200], ["M9", 452.500, 45.200], ["M9", 452.500, 47.200], ["M9", 452.500, 49.200], ["M9", 452.500, 51.200],
    ["M9", 447.500, 39.200], ["M9", 447.500, 41.200], ["M9", 447.500, 43.200], ["M9", 447.500, 45.200], ["M9", 447.500, 47.200], ["M9", 447.500, 49.200], ["M9", 447.500, 51.200],
    ["M9", 452.500, 89.200], ["M9", 452.500, 91.200], ["M9", 452.500, 93.200], ["M9", 452.500, 95.200], ["M9", 452.500, 97.200], ["M9", 452.500, 99.200], ["M9", 452.500, 101.200],
    ["M9", 447.500, 89.200], ["M9", 447.500, 91.200], ["M9", 447.500, 93.200], ["M9", 447.500, 95.200], ["M9", 447.500, 97.200], ["M9", 447.500, 99.200], ["M9", 447.500, 101.200],
    ["M9", 502.500, 39.200], ["M9", 502.500, 41.200], ["M9", 502.500, 43.200], ["M9", 502.500, 45.200], ["M9", 502.500, 47.200], ["M9", 502.500, 49.200], ["M9", 502.500, 51.200],
    ["M9", 497.500, 39.200], ["M9", 497.500, 41.200], ["M9", 497.500, 43.200], ["M9", 497.500, 45.200], ["M9", 497.500, 47.200], ["M9", 497.500, 49.200], ["M9", 497.500, 51.200],
    ["M9", 502.500, 89.200], ["M9", 502.500, 91.200], ["M9", 502.500, 93.200], ["M9", 502.500, 95.200], ["M9", 502.500, 97.200], ["M9", 502.500, 99.200], ["M9", 502.500, 101.200],
    ["M9", 497.500, 89.200], ["M9", 497.500, 91.200], ["M9", 497.500, 93.200], ["M9", 497.500, 95.200], ["M9", 497.500, 97.200], ["M9", 497.500, 99.200], ["M9", 497.500, 101.200],
    ["M9", 552.500, 39.200], ["M9", 552.500, 41.200], ["M9", 552.500, 43.200], ["M9", 552.500, 45.200], ["M9", 552.500, 47.200], ["M9", 552.500, 49.200], ["M9", 552.500, 51.200],
    ["M9", 547.500, 39.200], ["M9", 547.500, 41.200], ["M9", 547.500, 43.200], ["M9", 547.500, 45.200], ["M9", 547.500, 47.200], ["M9", 547.500, 49.200], ["M9", 547.500, 51.200],
    ["M9", 552.500, 89.200], ["M9", 552.500, 91.200], ["M9", 552.500, 93.200], ["M9", 552.500, 95.200], ["M9", 552.500, 97.200], ["M9", 552.500, 99.200], ["M9", 552.500, 101.200],
    ["M9", 547.500, 89.200], ["M9", 547.500, 91.200], ["M9", 547.500, 93.200], ["M9", 547.500, 95.200], ["M9", 547.500, 97.200], ["M9", 547.500, 99.200], ["M9", 547.500, 101.200],
    ["M9", 597.500, 39.200], ["M9", 597.500, 41.200], ["M9", 597.500, 43.200], ["M9", 597.500, 45.200], ["M9", 597.500, 47.200], ["M9", 597.500, 49.200], ["M9", 597.500, 51.200],
    ["M9", 597.500, 89.200], ["M9", 597.500, 91.200], ["M9", 597.500, 93.200], ["M9", 597.500, 95.200], ["M9", 597.500, 97.200], ["M9", 597.500, 99.200], ["M9", 597.500, 101.200],
]
