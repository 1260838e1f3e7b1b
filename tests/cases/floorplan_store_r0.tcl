set store_orientation R0
