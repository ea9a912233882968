# Bump source points, written by flow/top/pdn.tcl and copied here by make sdm_top-sources.
[power]
sources.VDD = [
    ["M9", 18.530, 12.215],
    ["M9", 18.530, 14.215],
    ["M9", 18.530, 16.215],
    ["M9", 18.530, 18.215],
    ["M9", 18.530, 20.215],
    ["M9", 18.530, 22.215],
    ["M9", 18.530, 24.215],
    ["M9", 18.530, 26.215],
    ["M9", 18.530, 28.215],
    ["M9", 13.530, 12.215],
    ["M9", 13.530, 14.215],
    ["M9", 13.530, 16.215],
    ["M9", 13.530, 18.215],
    ["M9", 13.530, 20.215],
    ["M9", 13.530, 22.215],
    ["M9", 13.530, 24.215],
    ["M9", 13.530, 26.215],
    ["M9", 13.530, 28.215],
    ["M9", 8.530, 12.215],
    ["M9", 8.530, 14.215],
    ["M9", 8.530, 16.215],
    ["M9", 8.530, 18.215],
    ["M9", 8.530, 20.215],
    ["M9", 8.530, 22.215],
    ["M9", 8.530, 24.215],
    ["M9", 8.530, 26.215],
    ["M9", 8.530, 28.215],
    ["M9", 18.530, 62.215],
    ["M9", 18.530, 64.215],
    ["M9", 18.530, 66.215],
    ["M9", 18.530, 68.215],
    ["M9", 18.530, 70.215],
    ["M9", 18.530, 72.215],
    ["M9", 18.530, 74.215],
    ["M9", 18.530, 76.215],
    ["M9", 18.530, 78.215],
    ["M9", 13.530, 62.215],
    ["M9", 13.530, 64.215],
    ["M9", 13.530, 66.215],
    ["M9", 13.530, 68.215],
    ["M9", 13.530, 70.215],
    ["M9", 13.530, 72.215],
    ["M9", 13.530, 74.215],
    ["M9", 13.530, 76.215],
    ["M9", 13.530, 78.215],
    ["M9", 8.530, 62.215],
    ["M9", 8.530, 64.215],
    ["M9", 8.530, 66.215],
    ["M9", 8.530, 68.215],
    ["M9", 8.530, 70.215],
    ["M9", 8.530, 72.215],
    ["M9", 8.530, 74.215],
    ["M9", 8.530, 76.215],
    ["M9", 8.530, 78.215],
    ["M9", 18.530, 112.215],
    ["M9", 18.530, 114.215],
    ["M9", 18.530, 116.215],
    ["M9", 18.530, 118.215],
    ["M9", 18.530, 120.215],
    ["M9", 18.530, 122.215],
    ["M9", 18.530, 124.215],
    ["M9", 18.530, 126.215],
    ["M9", 18.530, 128.215],
    ["M9", 13.530, 112.215],
    ["M9", 13.530, 114.215],
    ["M9", 13.530, 116.215],
    ["M9", 13.530, 118.215],
    ["M9", 13.530, 120.215],
    ["M9", 13.530, 122.215],
    ["M9", 13.530, 124.215],
    ["M9", 13.530, 126.215],
    ["M9", 13.530, 128.215],
    ["M9", 8.530, 112.215],
    ["M9", 8.530, 114.215],
    ["M9", 8.530, 116.215],
    ["M9", 8.530, 118.215],
    ["M9", 8.530, 120.215],
    ["M9", 8.530, 122.215],
    ["M9", 8.530, 124.215],
    ["M9", 8.530, 126.215],
    ["M9", 8.530, 128.215],
    ["M9", 18.530, 162.215],
    ["M9", 18.530, 164.215],
    ["M9", 18.530, 166.215],
    ["M9", 18.530, 168.215],
    ["M9", 18.530, 170.215],
    ["M9", 18.530, 172.215],
    ["M9", 18.530, 174.215],
    ["M9", 18.530, 176.215],
    ["M9", 18.530, 178.215],
    ["M9", 13.530, 162.215],
    ["M9", 13.530, 164.215],
    ["M9", 13.530, 166.215],
    ["M9", 13.530, 168.215],
    ["M9", 13.530, 170.215],
    ["M9", 13.530, 172.215],
    ["M9", 13.530, 174.215],
    ["M9", 13.530, 176.215],
    ["M9", 13.530, 178.215],
    ["M9", 8.530, 162.215],
    ["M9", 8.530, 164.215],
    ["M9", 8.530, 166.215],
    ["M9", 8.530, 168.215],
    ["M9", 8.530, 170.215],
    ["M9", 8.530, 172.215],
    ["M9", 8.530, 174.215],
    ["M9", 8.530, 176.215],
    ["M9", 8.530, 178.215],
    ["M9", 18.530, 212.215],
    ["M9", 18.530, 214.215],
    ["M9", 18.530, 216.215],
    ["M9", 18.530, 218.215],
    ["M9", 18.530, 220.215],
    ["M9", 18.530, 222.215],
    ["M9", 18.530, 224.215],
    ["M9", 18.530, 226.215],
    ["M9", 18.530, 228.215],
    ["M9", 13.530, 212.215],
    ["M9", 13.530, 214.215],
    ["M9", 13.530, 216.215],
    ["M9", 13.530, 218.215],
    ["M9", 13.530, 220.215],
    ["M9", 13.530, 222.215],
    ["M9", 13.530, 224.215],
    ["M9", 13.530, 226.215],
    ["M9", 13.530, 228.215],
    ["M9", 8.530, 212.215],
    ["M9", 8.530, 214.215],
    ["M9", 8.530, 216.215],
    ["M9", 8.530, 218.215],
    ["M9", 8.530, 220.215],
    ["M9", 8.530, 222.215],
    ["M9", 8.530, 224.215],
    ["M9", 8.530, 226.215],
    ["M9", 8.530, 228.215],
    ["M9", 18.530, 262.215],
    ["M9", 18.530, 264.215],
    ["M9", 18.530, 266.215],
    ["M9", 18.530, 268.215],
    ["M9", 18.530, 270.215],
    ["M9", 18.530, 272.215],
    ["M9", 18.530, 274.215],
    ["M9", 18.530, 276.215],
    ["M9", 18.530, 278.215],
    ["M9", 13.530, 262.215],
    ["M9", 13.530, 264.215],
    ["M9", 13.530, 266.215],
    ["M9", 13.530, 268.215],
    ["M9", 13.530, 270.215],
    ["M9", 13.530, 272.215],
    ["M9", 13.530, 274.215],
    ["M9", 13.530, 276.215],
    ["M9", 13.530, 278.215],
    ["M9", 8.530, 262.215],
    ["M9", 8.530, 264.215],
    ["M9", 8.530, 266.215],
    ["M9", 8.530, 268.215],
    ["M9", 8.530, 270.215],
    ["M9", 8.530, 272.215],
    ["M9", 8.530, 274.215],
    ["M9", 8.530, 276.215],
    ["M9", 8.530, 278.215],
    ["M9", 18.530, 312.215],
    ["M9", 18.530, 314.215],
    ["M9", 18.530, 316.215],
    ["M9", 18.530, 318.215],
    ["M9", 18.530, 320.215],
    ["M9", 18.530, 322.215],
    ["M9", 18.530, 324.215],
    ["M9", 18.530, 326.215],
    ["M9", 18.530, 328.215],
    ["M9", 13.530, 312.215],
    ["M9", 13.530, 314.215],
    ["M9", 13.530, 316.215],
    ["M9", 13.530, 318.215],
    ["M9", 13.530, 320.215],
    ["M9", 13.530, 322.215],
    ["M9", 13.530, 324.215],
    ["M9", 13.530, 326.215],
    ["M9", 13.530, 328.215],
    ["M9", 8.530, 312.215],
    ["M9", 8.530, 314.215],
    ["M9", 8.530, 316.215],
    ["M9", 8.530, 318.215],
    ["M9", 8.530, 320.215],
    ["M9", 8.530, 322.215],
    ["M9", 8.530, 324.215],
    ["M9", 8.530, 326.215],
    ["M9", 8.530, 328.215],
    ["M9", 18.530, 362.215],
    ["M9", 18.530, 364.215],
    ["M9", 18.530, 366.215],
    ["M9", 18.530, 368.215],
    ["M9", 18.530, 370.215],
    ["M9", 18.530, 372.215],
    ["M9", 18.530, 374.215],
    ["M9", 18.530, 376.215],
    ["M9", 18.530, 378.215],
    ["M9", 13.530, 362.215],
    ["M9", 13.530, 364.215],
    ["M9", 13.530, 366.215],
    ["M9", 13.530, 368.215],
    ["M9", 13.530, 370.215],
    ["M9", 13.530, 372.215],
    ["M9", 13.530, 374.215],
    ["M9", 13.530, 376.215],
    ["M9", 13.530, 378.215],
    ["M9", 8.530, 362.215],
    ["M9", 8.530, 364.215],
    ["M9", 8.530, 366.215],
    ["M9", 8.530, 368.215],
    ["M9", 8.530, 370.215],
    ["M9", 8.530, 372.215],
    ["M9", 8.530, 374.215],
    ["M9", 8.530, 376.215],
    ["M9", 8.530, 378.215],
    ["M9", 18.530, 412.215],
    ["M9", 18.530, 414.215],
    ["M9", 18.530, 416.215],
    ["M9", 18.530, 418.215],
    ["M9", 18.530, 420.215],
    ["M9", 18.530, 422.215],
    ["M9", 18.530, 424.215],
    ["M9", 18.530, 426.215],
    ["M9", 18.530, 428.215],
    ["M9", 13.530, 412.215],
    ["M9", 13.530, 414.215],
    ["M9", 13.530, 416.215],
    ["M9", 13.530, 418.215],
    ["M9", 13.530, 420.215],
    ["M9", 13.530, 422.215],
    ["M9", 13.530, 424.215],
    ["M9", 13.530, 426.215],
    ["M9", 13.530, 428.215],
    ["M9", 8.530, 412.215],
    ["M9", 8.530, 414.215],
    ["M9", 8.530, 416.215],
    ["M9", 8.530, 418.215],
    ["M9", 8.530, 420.215],
    ["M9", 8.530, 422.215],
    ["M9", 8.530, 424.215],
    ["M9", 8.530, 426.215],
    ["M9", 8.530, 428.215],
    ["M9", 18.530, 462.215],
    ["M9", 18.530, 464.215],
    ["M9", 18.530, 466.215],
    ["M9", 18.530, 468.215],
    ["M9", 18.530, 470.215],
    ["M9", 18.530, 472.215],
    ["M9", 18.530, 474.215],
    ["M9", 18.530, 476.215],
    ["M9", 18.530, 478.215],
    ["M9", 13.530, 462.215],
    ["M9", 13.530, 464.215],
    ["M9", 13.530, 466.215],
    ["M9", 13.530, 468.215],
    ["M9", 13.530, 470.215],
    ["M9", 13.530, 472.215],
    ["M9", 13.530, 474.215],
    ["M9", 13.530, 476.215],
    ["M9", 13.530, 478.215],
    ["M9", 8.530, 462.215],
    ["M9", 8.530, 464.215],
    ["M9", 8.530, 466.215],
    ["M9", 8.530, 468.215],
    ["M9", 8.530, 470.215],
    ["M9", 8.530, 472.215],
    ["M9", 8.530, 474.215],
    ["M9", 8.530, 476.215],
    ["M9", 8.530, 478.215],
    ["M9", 68.530, 12.215],
    ["M9", 68.530, 14.215],
    ["M9", 68.530, 16.215],
    ["M9", 68.530, 18.215],
    ["M9", 68.530, 20.215],
    ["M9", 68.530, 22.215],
    ["M9", 68.530, 24.215],
    ["M9", 68.530, 26.215],
    ["M9", 68.530, 28.215],
    ["M9", 63.530, 12.215],
    ["M9", 63.530, 14.215],
    ["M9", 63.530, 16.215],
    ["M9", 63.530, 18.215],
    ["M9", 63.530, 20.215],
    ["M9", 63.530, 22.215],
    ["M9", 63.530, 24.215],
    ["M9", 63.530, 26.215],
    ["M9", 63.530, 28.215],
    ["M9", 58.530, 12.215],
    ["M9", 58.530, 14.215],
    ["M9", 58.530, 16.215],
    ["M9", 58.530, 18.215],
    ["M9", 58.530, 20.215],
    ["M9", 58.530, 22.215],
    ["M9", 58.530, 24.215],
    ["M9", 58.530, 26.215],
    ["M9", 58.530, 28.215],
    ["M9", 68.530, 62.215],
    ["M9", 68.530, 64.215],
    ["M9", 68.530, 66.215],
    ["M9", 68.530, 68.215],
    ["M9", 68.530, 70.215],
    ["M9", 68.530, 72.215],
    ["M9", 68.530, 74.215],
    ["M9", 68.530, 76.215],
    ["M9", 68.530, 78.215],
    ["M9", 63.530, 62.215],
    ["M9", 63.530, 64.215],
    ["M9", 63.530, 66.215],
    ["M9", 63.530, 68.215],
    ["M9", 63.530, 70.215],
    ["M9", 63.530, 72.215],
    ["M9", 63.530, 74.215],
    ["M9", 63.530, 76.215],
    ["M9", 63.530, 78.215],
    ["M9", 58.530, 62.215],
    ["M9", 58.530, 64.215],
    ["M9", 58.530, 66.215],
    ["M9", 58.530, 68.215],
    ["M9", 58.530, 70.215],
    ["M9", 58.530, 72.215],
    ["M9", 58.530, 74.215],
    ["M9", 58.530, 76.215],
    ["M9", 58.530, 78.215],
    ["M9", 68.530, 112.215],
    ["M9", 68.530, 114.215],
    ["M9", 68.530, 116.215],
    ["M9", 68.530, 118.215],
    ["M9", 68.530, 120.215],
    ["M9", 68.530, 122.215],
    ["M9", 68.530, 124.215],
    ["M9", 68.530, 126.215],
    ["M9", 68.530, 128.215],
    ["M9", 63.530, 112.215],
    ["M9", 63.530, 114.215],
    ["M9", 63.530, 116.215],
    ["M9", 63.530, 118.215],
    ["M9", 63.530, 120.215],
    ["M9", 63.530, 122.215],
    ["M9", 63.530, 124.215],
    ["M9", 63.530, 126.215],
    ["M9", 63.530, 128.215],
    ["M9", 58.530, 112.215],
    ["M9", 58.530, 114.215],
    ["M9", 58.530, 116.215],
    ["M9", 58.530, 118.215],
    ["M9", 58.530, 120.215],
    ["M9", 58.530, 122.215],
    ["M9", 58.530, 124.215],
    ["M9", 58.530, 126.215],
    ["M9", 58.530, 128.215],
    ["M9", 68.530, 162.215],
    ["M9", 68.530, 164.215],
    ["M9", 68.530, 166.215],
    ["M9", 68.530, 168.215],
    ["M9", 68.530, 170.215],
    ["M9", 68.530, 172.215],
    ["M9", 68.530, 174.215],
    ["M9", 68.530, 176.215],
    ["M9", 68.530, 178.215],
    ["M9", 63.530, 162.215],
    ["M9", 63.530, 164.215],
    ["M9", 63.530, 166.215],
    ["M9", 63.530, 168.215],
    ["M9", 63.530, 170.215],
    ["M9", 63.530, 172.215],
    ["M9", 63.530, 174.215],
    ["M9", 63.530, 176.215],
    ["M9", 63.530, 178.215],
    ["M9", 58.530, 162.215],
    ["M9", 58.530, 164.215],
    ["M9", 58.530, 166.215],
    ["M9", 58.530, 168.215],
    ["M9", 58.530, 170.215],
    ["M9", 58.530, 172.215],
    ["M9", 58.530, 174.215],
    ["M9", 58.530, 176.215],
    ["M9", 58.530, 178.215],
    ["M9", 68.530, 212.215],
    ["M9", 68.530, 214.215],
    ["M9", 68.530, 216.215],
    ["M9", 68.530, 218.215],
    ["M9", 68.530, 220.215],
    ["M9", 68.530, 222.215],
    ["M9", 68.530, 224.215],
    ["M9", 68.530, 226.215],
    ["M9", 68.530, 228.215],
    ["M9", 63.530, 212.215],
    ["M9", 63.530, 214.215],
    ["M9", 63.530, 216.215],
    ["M9", 63.530, 218.215],
    ["M9", 63.530, 220.215],
    ["M9", 63.530, 222.215],
    ["M9", 63.530, 224.215],
    ["M9", 63.530, 226.215],
    ["M9", 63.530, 228.215],
    ["M9", 58.530, 212.215],
    ["M9", 58.530, 214.215],
    ["M9", 58.530, 216.215],
    ["M9", 58.530, 218.215],
    ["M9", 58.530, 220.215],
    ["M9", 58.530, 222.215],
    ["M9", 58.530, 224.215],
    ["M9", 58.530, 226.215],
    ["M9", 58.530, 228.215],
    ["M9", 68.530, 262.215],
    ["M9", 68.530, 264.215],
    ["M9", 68.530, 266.215],
    ["M9", 68.530, 268.215],
    ["M9", 68.530, 270.215],
    ["M9", 68.530, 272.215],
    ["M9", 68.530, 274.215],
    ["M9", 68.530, 276.215],
    ["M9", 68.530, 278.215],
    ["M9", 63.530, 262.215],
    ["M9", 63.530, 264.215],
    ["M9", 63.530, 266.215],
    ["M9", 63.530, 268.215],
    ["M9", 63.530, 270.215],
    ["M9", 63.530, 272.215],
    ["M9", 63.530, 274.215],
    ["M9", 63.530, 276.215],
    ["M9", 63.530, 278.215],
    ["M9", 58.530, 262.215],
    ["M9", 58.530, 264.215],
    ["M9", 58.530, 266.215],
    ["M9", 58.530, 268.215],
    ["M9", 58.530, 270.215],
    ["M9", 58.530, 272.215],
    ["M9", 58.530, 274.215],
    ["M9", 58.530, 276.215],
    ["M9", 58.530, 278.215],
    ["M9", 68.530, 312.215],
    ["M9", 68.530, 314.215],
    ["M9", 68.530, 316.215],
    ["M9", 68.530, 318.215],
    ["M9", 68.530, 320.215],
    ["M9", 68.530, 322.215],
    ["M9", 68.530, 324.215],
    ["M9", 68.530, 326.215],
    ["M9", 68.530, 328.215],
    ["M9", 63.530, 312.215],
    ["M9", 63.530, 314.215],
    ["M9", 63.530, 316.215],
    ["M9", 63.530, 318.215],
    ["M9", 63.530, 320.215],
    ["M9", 63.530, 322.215],
    ["M9", 63.530, 324.215],
    ["M9", 63.530, 326.215],
    ["M9", 63.530, 328.215],
    ["M9", 58.530, 312.215],
    ["M9", 58.530, 314.215],
    ["M9", 58.530, 316.215],
    ["M9", 58.530, 318.215],
    ["M9", 58.530, 320.215],
    ["M9", 58.530, 322.215],
    ["M9", 58.530, 324.215],
    ["M9", 58.530, 326.215],
    ["M9", 58.530, 328.215],
    ["M9", 68.530, 362.215],
    ["M9", 68.530, 364.215],
    ["M9", 68.530, 366.215],
    ["M9", 68.530, 368.215],
    ["M9", 68.530, 370.215],
    ["M9", 68.530, 372.215],
    ["M9", 68.530, 374.215],
    ["M9", 68.530, 376.215],
    ["M9", 68.530, 378.215],
    ["M9", 63.530, 362.215],
    ["M9", 63.530, 364.215],
    ["M9", 63.530, 366.215],
    ["M9", 63.530, 368.215],
    ["M9", 63.530, 370.215],
    ["M9", 63.530, 372.215],
    ["M9", 63.530, 374.215],
    ["M9", 63.530, 376.215],
    ["M9", 63.530, 378.215],
    ["M9", 58.530, 362.215],
    ["M9", 58.530, 364.215],
    ["M9", 58.530, 366.215],
    ["M9", 58.530, 368.215],
    ["M9", 58.530, 370.215],
    ["M9", 58.530, 372.215],
    ["M9", 58.530, 374.215],
    ["M9", 58.530, 376.215],
    ["M9", 58.530, 378.215],
    ["M9", 68.530, 412.215],
    ["M9", 68.530, 414.215],
    ["M9", 68.530, 416.215],
    ["M9", 68.530, 418.215],
    ["M9", 68.530, 420.215],
    ["M9", 68.530, 422.215],
    ["M9", 68.530, 424.215],
    ["M9", 68.530, 426.215],
    ["M9", 68.530, 428.215],
    ["M9", 63.530, 412.215],
    ["M9", 63.530, 414.215],
    ["M9", 63.530, 416.215],
    ["M9", 63.530, 418.215],
    ["M9", 63.530, 420.215],
    ["M9", 63.530, 422.215],
    ["M9", 63.530, 424.215],
    ["M9", 63.530, 426.215],
    ["M9", 63.530, 428.215],
    ["M9", 58.530, 412.215],
    ["M9", 58.530, 414.215],
    ["M9", 58.530, 416.215],
    ["M9", 58.530, 418.215],
    ["M9", 58.530, 420.215],
    ["M9", 58.530, 422.215],
    ["M9", 58.530, 424.215],
    ["M9", 58.530, 426.215],
    ["M9", 58.530, 428.215],
    ["M9", 68.530, 462.215],
    ["M9", 68.530, 464.215],
    ["M9", 68.530, 466.215],
    ["M9", 68.530, 468.215],
    ["M9", 68.530, 470.215],
    ["M9", 68.530, 472.215],
    ["M9", 68.530, 474.215],
    ["M9", 68.530, 476.215],
    ["M9", 68.530, 478.215],
    ["M9", 63.530, 462.215],
    ["M9", 63.530, 464.215],
    ["M9", 63.530, 466.215],
    ["M9", 63.530, 468.215],
    ["M9", 63.530, 470.215],
    ["M9", 63.530, 472.215],
    ["M9", 63.530, 474.215],
    ["M9", 63.530, 476.215],
    ["M9", 63.530, 478.215],
    ["M9", 58.530, 462.215],
    ["M9", 58.530, 464.215],
    ["M9", 58.530, 466.215],
    ["M9", 58.530, 468.215],
    ["M9", 58.530, 470.215],
    ["M9", 58.530, 472.215],
    ["M9", 58.530, 474.215],
    ["M9", 58.530, 476.215],
    ["M9", 58.530, 478.215],
]
sources.VSS = [
    ["M9", 46.030, 37.215],
    ["M9", 46.030, 39.215],
    ["M9", 46.030, 41.215],
    ["M9", 46.030, 43.215],
    ["M9", 46.030, 45.215],
    ["M9", 46.030, 47.215],
    ["M9", 46.030, 49.215],
    ["M9", 46.030, 51.215],
    ["M9", 46.030, 53.215],
    ["M9", 41.030, 37.215],
    ["M9", 41.030, 39.215],
    ["M9", 41.030, 41.215],
    ["M9", 41.030, 43.215],
    ["M9", 41.030, 45.215],
    ["M9", 41.030, 47.215],
    ["M9", 41.030, 49.215],
    ["M9", 41.030, 51.215],
    ["M9", 41.030, 53.215],
    ["M9", 36.030, 37.215],
    ["M9", 36.030, 39.215],
    ["M9", 36.030, 41.215],
    ["M9", 36.030, 43.215],
    ["M9", 36.030, 45.215],
    ["M9", 36.030, 47.215],
    ["M9", 36.030, 49.215],
    ["M9", 36.030, 51.215],
    ["M9", 36.030, 53.215],
    ["M9", 31.030, 37.215],
    ["M9", 31.030, 39.215],
    ["M9", 31.030, 41.215],
    ["M9", 31.030, 43.215],
    ["M9", 31.030, 45.215],
    ["M9", 31.030, 47.215],
    ["M9", 31.030, 49.215],
    ["M9", 31.030, 51.215],
    ["M9", 31.030, 53.215],
    ["M9", 46.030, 87.215],
    ["M9", 46.030, 89.215],
    ["M9", 46.030, 91.215],
    ["M9", 46.030, 93.215],
    ["M9", 46.030, 95.215],
    ["M9", 46.030, 97.215],
    ["M9", 46.030, 99.215],
    ["M9", 46.030, 101.215],
    ["M9", 46.030, 103.215],
    ["M9", 41.030, 87.215],
    ["M9", 41.030, 89.215],
    ["M9", 41.030, 91.215],
    ["M9", 41.030, 93.215],
    ["M9", 41.030, 95.215],
    ["M9", 41.030, 97.215],
    ["M9", 41.030, 99.215],
    ["M9", 41.030, 101.215],
    ["M9", 41.030, 103.215],
    ["M9", 36.030, 87.215],
    ["M9", 36.030, 89.215],
    ["M9", 36.030, 91.215],
    ["M9", 36.030, 93.215],
    ["M9", 36.030, 95.215],
    ["M9", 36.030, 97.215],
    ["M9", 36.030, 99.215],
    ["M9", 36.030, 101.215],
    ["M9", 36.030, 103.215],
    ["M9", 31.030, 87.215],
    ["M9", 31.030, 89.215],
    ["M9", 31.030, 91.215],
    ["M9", 31.030, 93.215],
    ["M9", 31.030, 95.215],
    ["M9", 31.030, 97.215],
    ["M9", 31.030, 99.215],
    ["M9", 31.030, 101.215],
    ["M9", 31.030, 103.215],
    ["M9", 46.030, 137.215],
    ["M9", 46.030, 139.215],
    ["M9", 46.030, 141.215],
    ["M9", 46.030, 143.215],
    ["M9", 46.030, 145.215],
    ["M9", 46.030, 147.215],
    ["M9", 46.030, 149.215],
    ["M9", 46.030, 151.215],
    ["M9", 46.030, 153.215],
    ["M9", 41.030, 137.215],
    ["M9", 41.030, 139.215],
    ["M9", 41.030, 141.215],
    ["M9", 41.030, 143.215],
    ["M9", 41.030, 145.215],
    ["M9", 41.030, 147.215],
    ["M9", 41.030, 149.215],
    ["M9", 41.030, 151.215],
    ["M9", 41.030, 153.215],
    ["M9", 36.030, 137.215],
    ["M9", 36.030, 139.215],
    ["M9", 36.030, 141.215],
    ["M9", 36.030, 143.215],
    ["M9", 36.030, 145.215],
    ["M9", 36.030, 147.215],
    ["M9", 36.030, 149.215],
    ["M9", 36.030, 151.215],
    ["M9", 36.030, 153.215],
    ["M9", 31.030, 137.215],
    ["M9", 31.030, 139.215],
    ["M9", 31.030, 141.215],
    ["M9", 31.030, 143.215],
    ["M9", 31.030, 145.215],
    ["M9", 31.030, 147.215],
    ["M9", 31.030, 149.215],
    ["M9", 31.030, 151.215],
    ["M9", 31.030, 153.215],
    ["M9", 46.030, 187.215],
    ["M9", 46.030, 189.215],
    ["M9", 46.030, 191.215],
    ["M9", 46.030, 193.215],
    ["M9", 46.030, 195.215],
    ["M9", 46.030, 197.215],
    ["M9", 46.030, 199.215],
    ["M9", 46.030, 201.215],
    ["M9", 46.030, 203.215],
    ["M9", 41.030, 187.215],
    ["M9", 41.030, 189.215],
    ["M9", 41.030, 191.215],
    ["M9", 41.030, 193.215],
    ["M9", 41.030, 195.215],
    ["M9", 41.030, 197.215],
    ["M9", 41.030, 199.215],
    ["M9", 41.030, 201.215],
    ["M9", 41.030, 203.215],
    ["M9", 36.030, 187.215],
    ["M9", 36.030, 189.215],
    ["M9", 36.030, 191.215],
    ["M9", 36.030, 193.215],
    ["M9", 36.030, 195.215],
    ["M9", 36.030, 197.215],
    ["M9", 36.030, 199.215],
    ["M9", 36.030, 201.215],
    ["M9", 36.030, 203.215],
    ["M9", 31.030, 187.215],
    ["M9", 31.030, 189.215],
    ["M9", 31.030, 191.215],
    ["M9", 31.030, 193.215],
    ["M9", 31.030, 195.215],
    ["M9", 31.030, 197.215],
    ["M9", 31.030, 199.215],
    ["M9", 31.030, 201.215],
    ["M9", 31.030, 203.215],
    ["M9", 46.030, 237.215],
    ["M9", 46.030, 239.215],
    ["M9", 46.030, 241.215],
    ["M9", 46.030, 243.215],
    ["M9", 46.030, 245.215],
    ["M9", 46.030, 247.215],
    ["M9", 46.030, 249.215],
    ["M9", 46.030, 251.215],
    ["M9", 46.030, 253.215],
    ["M9", 41.030, 237.215],
    ["M9", 41.030, 239.215],
    ["M9", 41.030, 241.215],
    ["M9", 41.030, 243.215],
    ["M9", 41.030, 245.215],
    ["M9", 41.030, 247.215],
    ["M9", 41.030, 249.215],
    ["M9", 41.030, 251.215],
    ["M9", 41.030, 253.215],
    ["M9", 36.030, 237.215],
    ["M9", 36.030, 239.215],
    ["M9", 36.030, 241.215],
    ["M9", 36.030, 243.215],
    ["M9", 36.030, 245.215],
    ["M9", 36.030, 247.215],
    ["M9", 36.030, 249.215],
    ["M9", 36.030, 251.215],
    ["M9", 36.030, 253.215],
    ["M9", 31.030, 237.215],
    ["M9", 31.030, 239.215],
    ["M9", 31.030, 241.215],
    ["M9", 31.030, 243.215],
    ["M9", 31.030, 245.215],
    ["M9", 31.030, 247.215],
    ["M9", 31.030, 249.215],
    ["M9", 31.030, 251.215],
    ["M9", 31.030, 253.215],
    ["M9", 46.030, 287.215],
    ["M9", 46.030, 289.215],
    ["M9", 46.030, 291.215],
    ["M9", 46.030, 293.215],
    ["M9", 46.030, 295.215],
    ["M9", 46.030, 297.215],
    ["M9", 46.030, 299.215],
    ["M9", 46.030, 301.215],
    ["M9", 46.030, 303.215],
    ["M9", 41.030, 287.215],
    ["M9", 41.030, 289.215],
    ["M9", 41.030, 291.215],
    ["M9", 41.030, 293.215],
    ["M9", 41.030, 295.215],
    ["M9", 41.030, 297.215],
    ["M9", 41.030, 299.215],
    ["M9", 41.030, 301.215],
    ["M9", 41.030, 303.215],
    ["M9", 36.030, 287.215],
    ["M9", 36.030, 289.215],
    ["M9", 36.030, 291.215],
    ["M9", 36.030, 293.215],
    ["M9", 36.030, 295.215],
    ["M9", 36.030, 297.215],
    ["M9", 36.030, 299.215],
    ["M9", 36.030, 301.215],
    ["M9", 36.030, 303.215],
    ["M9", 31.030, 287.215],
    ["M9", 31.030, 289.215],
    ["M9", 31.030, 291.215],
    ["M9", 31.030, 293.215],
    ["M9", 31.030, 295.215],
    ["M9", 31.030, 297.215],
    ["M9", 31.030, 299.215],
    ["M9", 31.030, 301.215],
    ["M9", 31.030, 303.215],
    ["M9", 46.030, 337.215],
    ["M9", 46.030, 339.215],
    ["M9", 46.030, 341.215],
    ["M9", 46.030, 343.215],
    ["M9", 46.030, 345.215],
    ["M9", 46.030, 347.215],
    ["M9", 46.030, 349.215],
    ["M9", 46.030, 351.215],
    ["M9", 46.030, 353.215],
    ["M9", 41.030, 337.215],
    ["M9", 41.030, 339.215],
    ["M9", 41.030, 341.215],
    ["M9", 41.030, 343.215],
    ["M9", 41.030, 345.215],
    ["M9", 41.030, 347.215],
    ["M9", 41.030, 349.215],
    ["M9", 41.030, 351.215],
    ["M9", 41.030, 353.215],
    ["M9", 36.030, 337.215],
    ["M9", 36.030, 339.215],
    ["M9", 36.030, 341.215],
    ["M9", 36.030, 343.215],
    ["M9", 36.030, 345.215],
    ["M9", 36.030, 347.215],
    ["M9", 36.030, 349.215],
    ["M9", 36.030, 351.215],
    ["M9", 36.030, 353.215],
    ["M9", 31.030, 337.215],
    ["M9", 31.030, 339.215],
    ["M9", 31.030, 341.215],
    ["M9", 31.030, 343.215],
    ["M9", 31.030, 345.215],
    ["M9", 31.030, 347.215],
    ["M9", 31.030, 349.215],
    ["M9", 31.030, 351.215],
    ["M9", 31.030, 353.215],
    ["M9", 46.030, 387.215],
    ["M9", 46.030, 389.215],
    ["M9", 46.030, 391.215],
    ["M9", 46.030, 393.215],
    ["M9", 46.030, 395.215],
    ["M9", 46.030, 397.215],
    ["M9", 46.030, 399.215],
    ["M9", 46.030, 401.215],
    ["M9", 46.030, 403.215],
    ["M9", 41.030, 387.215],
    ["M9", 41.030, 389.215],
    ["M9", 41.030, 391.215],
    ["M9", 41.030, 393.215],
    ["M9", 41.030, 395.215],
    ["M9", 41.030, 397.215],
    ["M9", 41.030, 399.215],
    ["M9", 41.030, 401.215],
    ["M9", 41.030, 403.215],
    ["M9", 36.030, 387.215],
    ["M9", 36.030, 389.215],
    ["M9", 36.030, 391.215],
    ["M9", 36.030, 393.215],
    ["M9", 36.030, 395.215],
    ["M9", 36.030, 397.215],
    ["M9", 36.030, 399.215],
    ["M9", 36.030, 401.215],
    ["M9", 36.030, 403.215],
    ["M9", 31.030, 387.215],
    ["M9", 31.030, 389.215],
    ["M9", 31.030, 391.215],
    ["M9", 31.030, 393.215],
    ["M9", 31.030, 395.215],
    ["M9", 31.030, 397.215],
    ["M9", 31.030, 399.215],
    ["M9", 31.030, 401.215],
    ["M9", 31.030, 403.215],
    ["M9", 46.030, 437.215],
    ["M9", 46.030, 439.215],
    ["M9", 46.030, 441.215],
    ["M9", 46.030, 443.215],
    ["M9", 46.030, 445.215],
    ["M9", 46.030, 447.215],
    ["M9", 46.030, 449.215],
    ["M9", 46.030, 451.215],
    ["M9", 46.030, 453.215],
    ["M9", 41.030, 437.215],
    ["M9", 41.030, 439.215],
    ["M9", 41.030, 441.215],
    ["M9", 41.030, 443.215],
    ["M9", 41.030, 445.215],
    ["M9", 41.030, 447.215],
    ["M9", 41.030, 449.215],
    ["M9", 41.030, 451.215],
    ["M9", 41.030, 453.215],
    ["M9", 36.030, 437.215],
    ["M9", 36.030, 439.215],
    ["M9", 36.030, 441.215],
    ["M9", 36.030, 443.215],
    ["M9", 36.030, 445.215],
    ["M9", 36.030, 447.215],
    ["M9", 36.030, 449.215],
    ["M9", 36.030, 451.215],
    ["M9", 36.030, 453.215],
    ["M9", 31.030, 437.215],
    ["M9", 31.030, 439.215],
    ["M9", 31.030, 441.215],
    ["M9", 31.030, 443.215],
    ["M9", 31.030, 445.215],
    ["M9", 31.030, 447.215],
    ["M9", 31.030, 449.215],
    ["M9", 31.030, 451.215],
    ["M9", 31.030, 453.215],
    ["M9", 46.030, 487.215],
    ["M9", 46.030, 489.215],
    ["M9", 46.030, 491.215],
    ["M9", 46.030, 493.215],
    ["M9", 46.030, 495.215],
    ["M9", 46.030, 497.215],
    ["M9", 46.030, 499.215],
    ["M9", 46.030, 501.215],
    ["M9", 46.030, 503.215],
    ["M9", 41.030, 487.215],
    ["M9", 41.030, 489.215],
    ["M9", 41.030, 491.215],
    ["M9", 41.030, 493.215],
    ["M9", 41.030, 495.215],
    ["M9", 41.030, 497.215],
    ["M9", 41.030, 499.215],
    ["M9", 41.030, 501.215],
    ["M9", 41.030, 503.215],
    ["M9", 36.030, 487.215],
    ["M9", 36.030, 489.215],
    ["M9", 36.030, 491.215],
    ["M9", 36.030, 493.215],
    ["M9", 36.030, 495.215],
    ["M9", 36.030, 497.215],
    ["M9", 36.030, 499.215],
    ["M9", 36.030, 501.215],
    ["M9", 36.030, 503.215],
    ["M9", 31.030, 487.215],
    ["M9", 31.030, 489.215],
    ["M9", 31.030, 491.215],
    ["M9", 31.030, 493.215],
    ["M9", 31.030, 495.215],
    ["M9", 31.030, 497.215],
    ["M9", 31.030, 499.215],
    ["M9", 31.030, 501.215],
    ["M9", 31.030, 503.215],
    ["M9", 96.030, 37.215],
    ["M9", 96.030, 39.215],
    ["M9", 96.030, 41.215],
    ["M9", 96.030, 43.215],
    ["M9", 96.030, 45.215],
    ["M9", 96.030, 47.215],
    ["M9", 96.030, 49.215],
    ["M9", 96.030, 51.215],
    ["M9", 96.030, 53.215],
    ["M9", 91.030, 37.215],
    ["M9", 91.030, 39.215],
    ["M9", 91.030, 41.215],
    ["M9", 91.030, 43.215],
    ["M9", 91.030, 45.215],
    ["M9", 91.030, 47.215],
    ["M9", 91.030, 49.215],
    ["M9", 91.030, 51.215],
    ["M9", 91.030, 53.215],
    ["M9", 86.030, 37.215],
    ["M9", 86.030, 39.215],
    ["M9", 86.030, 41.215],
    ["M9", 86.030, 43.215],
    ["M9", 86.030, 45.215],
    ["M9", 86.030, 47.215],
    ["M9", 86.030, 49.215],
    ["M9", 86.030, 51.215],
    ["M9", 86.030, 53.215],
    ["M9", 81.030, 37.215],
    ["M9", 81.030, 39.215],
    ["M9", 81.030, 41.215],
    ["M9", 81.030, 43.215],
    ["M9", 81.030, 45.215],
    ["M9", 81.030, 47.215],
    ["M9", 81.030, 49.215],
    ["M9", 81.030, 51.215],
    ["M9", 81.030, 53.215],
    ["M9", 96.030, 87.215],
    ["M9", 96.030, 89.215],
    ["M9", 96.030, 91.215],
    ["M9", 96.030, 93.215],
    ["M9", 96.030, 95.215],
    ["M9", 96.030, 97.215],
    ["M9", 96.030, 99.215],
    ["M9", 96.030, 101.215],
    ["M9", 96.030, 103.215],
    ["M9", 91.030, 87.215],
    ["M9", 91.030, 89.215],
    ["M9", 91.030, 91.215],
    ["M9", 91.030, 93.215],
    ["M9", 91.030, 95.215],
    ["M9", 91.030, 97.215],
    ["M9", 91.030, 99.215],
    ["M9", 91.030, 101.215],
    ["M9", 91.030, 103.215],
    ["M9", 86.030, 87.215],
    ["M9", 86.030, 89.215],
    ["M9", 86.030, 91.215],
    ["M9", 86.030, 93.215],
    ["M9", 86.030, 95.215],
    ["M9", 86.030, 97.215],
    ["M9", 86.030, 99.215],
    ["M9", 86.030, 101.215],
    ["M9", 86.030, 103.215],
    ["M9", 81.030, 87.215],
    ["M9", 81.030, 89.215],
    ["M9", 81.030, 91.215],
    ["M9", 81.030, 93.215],
    ["M9", 81.030, 95.215],
    ["M9", 81.030, 97.215],
    ["M9", 81.030, 99.215],
    ["M9", 81.030, 101.215],
    ["M9", 81.030, 103.215],
    ["M9", 96.030, 137.215],
    ["M9", 96.030, 139.215],
    ["M9", 96.030, 141.215],
    ["M9", 96.030, 143.215],
    ["M9", 96.030, 145.215],
    ["M9", 96.030, 147.215],
    ["M9", 96.030, 149.215],
    ["M9", 96.030, 151.215],
    ["M9", 96.030, 153.215],
    ["M9", 91.030, 137.215],
    ["M9", 91.030, 139.215],
    ["M9", 91.030, 141.215],
    ["M9", 91.030, 143.215],
    ["M9", 91.030, 145.215],
    ["M9", 91.030, 147.215],
    ["M9", 91.030, 149.215],
    ["M9", 91.030, 151.215],
    ["M9", 91.030, 153.215],
    ["M9", 86.030, 137.215],
    ["M9", 86.030, 139.215],
    ["M9", 86.030, 141.215],
    ["M9", 86.030, 143.215],
    ["M9", 86.030, 145.215],
    ["M9", 86.030, 147.215],
    ["M9", 86.030, 149.215],
    ["M9", 86.030, 151.215],
    ["M9", 86.030, 153.215],
    ["M9", 81.030, 137.215],
    ["M9", 81.030, 139.215],
    ["M9", 81.030, 141.215],
    ["M9", 81.030, 143.215],
    ["M9", 81.030, 145.215],
    ["M9", 81.030, 147.215],
    ["M9", 81.030, 149.215],
    ["M9", 81.030, 151.215],
    ["M9", 81.030, 153.215],
    ["M9", 96.030, 187.215],
    ["M9", 96.030, 189.215],
    ["M9", 96.030, 191.215],
    ["M9", 96.030, 193.215],
    ["M9", 96.030, 195.215],
    ["M9", 96.030, 197.215],
    ["M9", 96.030, 199.215],
    ["M9", 96.030, 201.215],
    ["M9", 96.030, 203.215],
    ["M9", 91.030, 187.215],
    ["M9", 91.030, 189.215],
    ["M9", 91.030, 191.215],
    ["M9", 91.030, 193.215],
    ["M9", 91.030, 195.215],
    ["M9", 91.030, 197.215],
    ["M9", 91.030, 199.215],
    ["M9", 91.030, 201.215],
    ["M9", 91.030, 203.215],
    ["M9", 86.030, 187.215],
    ["M9", 86.030, 189.215],
    ["M9", 86.030, 191.215],
    ["M9", 86.030, 193.215],
    ["M9", 86.030, 195.215],
    ["M9", 86.030, 197.215],
    ["M9", 86.030, 199.215],
    ["M9", 86.030, 201.215],
    ["M9", 86.030, 203.215],
    ["M9", 81.030, 187.215],
    ["M9", 81.030, 189.215],
    ["M9", 81.030, 191.215],
    ["M9", 81.030, 193.215],
    ["M9", 81.030, 195.215],
    ["M9", 81.030, 197.215],
    ["M9", 81.030, 199.215],
    ["M9", 81.030, 201.215],
    ["M9", 81.030, 203.215],
    ["M9", 96.030, 237.215],
    ["M9", 96.030, 239.215],
    ["M9", 96.030, 241.215],
    ["M9", 96.030, 243.215],
    ["M9", 96.030, 245.215],
    ["M9", 96.030, 247.215],
    ["M9", 96.030, 249.215],
    ["M9", 96.030, 251.215],
    ["M9", 96.030, 253.215],
    ["M9", 91.030, 237.215],
    ["M9", 91.030, 239.215],
    ["M9", 91.030, 241.215],
    ["M9", 91.030, 243.215],
    ["M9", 91.030, 245.215],
    ["M9", 91.030, 247.215],
    ["M9", 91.030, 249.215],
    ["M9", 91.030, 251.215],
    ["M9", 91.030, 253.215],
    ["M9", 86.030, 237.215],
    ["M9", 86.030, 239.215],
    ["M9", 86.030, 241.215],
    ["M9", 86.030, 243.215],
    ["M9", 86.030, 245.215],
    ["M9", 86.030, 247.215],
    ["M9", 86.030, 249.215],
    ["M9", 86.030, 251.215],
    ["M9", 86.030, 253.215],
    ["M9", 81.030, 237.215],
    ["M9", 81.030, 239.215],
    ["M9", 81.030, 241.215],
    ["M9", 81.030, 243.215],
    ["M9", 81.030, 245.215],
    ["M9", 81.030, 247.215],
    ["M9", 81.030, 249.215],
    ["M9", 81.030, 251.215],
    ["M9", 81.030, 253.215],
    ["M9", 96.030, 287.215],
    ["M9", 96.030, 289.215],
    ["M9", 96.030, 291.215],
    ["M9", 96.030, 293.215],
    ["M9", 96.030, 295.215],
    ["M9", 96.030, 297.215],
    ["M9", 96.030, 299.215],
    ["M9", 96.030, 301.215],
    ["M9", 96.030, 303.215],
    ["M9", 91.030, 287.215],
    ["M9", 91.030, 289.215],
    ["M9", 91.030, 291.215],
    ["M9", 91.030, 293.215],
    ["M9", 91.030, 295.215],
    ["M9", 91.030, 297.215],
    ["M9", 91.030, 299.215],
    ["M9", 91.030, 301.215],
    ["M9", 91.030, 303.215],
    ["M9", 86.030, 287.215],
    ["M9", 86.030, 289.215],
    ["M9", 86.030, 291.215],
    ["M9", 86.030, 293.215],
    ["M9", 86.030, 295.215],
    ["M9", 86.030, 297.215],
    ["M9", 86.030, 299.215],
    ["M9", 86.030, 301.215],
    ["M9", 86.030, 303.215],
    ["M9", 81.030, 287.215],
    ["M9", 81.030, 289.215],
    ["M9", 81.030, 291.215],
    ["M9", 81.030, 293.215],
    ["M9", 81.030, 295.215],
    ["M9", 81.030, 297.215],
    ["M9", 81.030, 299.215],
    ["M9", 81.030, 301.215],
    ["M9", 81.030, 303.215],
    ["M9", 96.030, 337.215],
    ["M9", 96.030, 339.215],
    ["M9", 96.030, 341.215],
    ["M9", 96.030, 343.215],
    ["M9", 96.030, 345.215],
    ["M9", 96.030, 347.215],
    ["M9", 96.030, 349.215],
    ["M9", 96.030, 351.215],
    ["M9", 96.030, 353.215],
    ["M9", 91.030, 337.215],
    ["M9", 91.030, 339.215],
    ["M9", 91.030, 341.215],
    ["M9", 91.030, 343.215],
    ["M9", 91.030, 345.215],
    ["M9", 91.030, 347.215],
    ["M9", 91.030, 349.215],
    ["M9", 91.030, 351.215],
    ["M9", 91.030, 353.215],
    ["M9", 86.030, 337.215],
    ["M9", 86.030, 339.215],
    ["M9", 86.030, 341.215],
    ["M9", 86.030, 343.215],
    ["M9", 86.030, 345.215],
    ["M9", 86.030, 347.215],
    ["M9", 86.030, 349.215],
    ["M9", 86.030, 351.215],
    ["M9", 86.030, 353.215],
    ["M9", 81.030, 337.215],
    ["M9", 81.030, 339.215],
    ["M9", 81.030, 341.215],
    ["M9", 81.030, 343.215],
    ["M9", 81.030, 345.215],
    ["M9", 81.030, 347.215],
    ["M9", 81.030, 349.215],
    ["M9", 81.030, 351.215],
    ["M9", 81.030, 353.215],
    ["M9", 96.030, 387.215],
    ["M9", 96.030, 389.215],
    ["M9", 96.030, 391.215],
    ["M9", 96.030, 393.215],
    ["M9", 96.030, 395.215],
    ["M9", 96.030, 397.215],
    ["M9", 96.030, 399.215],
    ["M9", 96.030, 401.215],
    ["M9", 96.030, 403.215],
    ["M9", 91.030, 387.215],
    ["M9", 91.030, 389.215],
    ["M9", 91.030, 391.215],
    ["M9", 91.030, 393.215],
    ["M9", 91.030, 395.215],
    ["M9", 91.030, 397.215],
    ["M9", 91.030, 399.215],
    ["M9", 91.030, 401.215],
    ["M9", 91.030, 403.215],
    ["M9", 86.030, 387.215],
    ["M9", 86.030, 389.215],
    ["M9", 86.030, 391.215],
    ["M9", 86.030, 393.215],
    ["M9", 86.030, 395.215],
    ["M9", 86.030, 397.215],
    ["M9", 86.030, 399.215],
    ["M9", 86.030, 401.215],
    ["M9", 86.030, 403.215],
    ["M9", 81.030, 387.215],
    ["M9", 81.030, 389.215],
    ["M9", 81.030, 391.215],
    ["M9", 81.030, 393.215],
    ["M9", 81.030, 395.215],
    ["M9", 81.030, 397.215],
    ["M9", 81.030, 399.215],
    ["M9", 81.030, 401.215],
    ["M9", 81.030, 403.215],
    ["M9", 96.030, 437.215],
    ["M9", 96.030, 439.215],
    ["M9", 96.030, 441.215],
    ["M9", 96.030, 443.215],
    ["M9", 96.030, 445.215],
    ["M9", 96.030, 447.215],
    ["M9", 96.030, 449.215],
    ["M9", 96.030, 451.215],
    ["M9", 96.030, 453.215],
    ["M9", 91.030, 437.215],
    ["M9", 91.030, 439.215],
    ["M9", 91.030, 441.215],
    ["M9", 91.030, 443.215],
    ["M9", 91.030, 445.215],
    ["M9", 91.030, 447.215],
    ["M9", 91.030, 449.215],
    ["M9", 91.030, 451.215],
    ["M9", 91.030, 453.215],
    ["M9", 86.030, 437.215],
    ["M9", 86.030, 439.215],
    ["M9", 86.030, 441.215],
    ["M9", 86.030, 443.215],
    ["M9", 86.030, 445.215],
    ["M9", 86.030, 447.215],
    ["M9", 86.030, 449.215],
    ["M9", 86.030, 451.215],
    ["M9", 86.030, 453.215],
    ["M9", 81.030, 437.215],
    ["M9", 81.030, 439.215],
    ["M9", 81.030, 441.215],
    ["M9", 81.030, 443.215],
    ["M9", 81.030, 445.215],
    ["M9", 81.030, 447.215],
    ["M9", 81.030, 449.215],
    ["M9", 81.030, 451.215],
    ["M9", 81.030, 453.215],
    ["M9", 96.030, 487.215],
    ["M9", 96.030, 489.215],
    ["M9", 96.030, 491.215],
    ["M9", 96.030, 493.215],
    ["M9", 96.030, 495.215],
    ["M9", 96.030, 497.215],
    ["M9", 96.030, 499.215],
    ["M9", 96.030, 501.215],
    ["M9", 96.030, 503.215],
    ["M9", 91.030, 487.215],
    ["M9", 91.030, 489.215],
    ["M9", 91.030, 491.215],
    ["M9", 91.030, 493.215],
    ["M9", 91.030, 495.215],
    ["M9", 91.030, 497.215],
    ["M9", 91.030, 499.215],
    ["M9", 91.030, 501.215],
    ["M9", 91.030, 503.215],
    ["M9", 86.030, 487.215],
    ["M9", 86.030, 489.215],
    ["M9", 86.030, 491.215],
    ["M9", 86.030, 493.215],
    ["M9", 86.030, 495.215],
    ["M9", 86.030, 497.215],
    ["M9", 86.030, 499.215],
    ["M9", 86.030, 501.215],
    ["M9", 86.030, 503.215],
    ["M9", 81.030, 487.215],
    ["M9", 81.030, 489.215],
    ["M9", 81.030, 491.215],
    ["M9", 81.030, 493.215],
    ["M9", 81.030, 495.215],
    ["M9", 81.030, 497.215],
    ["M9", 81.030, 499.215],
    ["M9", 81.030, 501.215],
    ["M9", 81.030, 503.215],
]
