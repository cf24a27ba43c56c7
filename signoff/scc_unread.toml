[[allow]]
what = "unread_input"
names = ["xbar_req_addr[0]", "xbar_req_addr[1]", "xbar_req_addr[2]", "xbar_req_addr[3]", "xbar_req_addr[4]", "xbar_req_addr[5]", "xbar_req_addr[6]",
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte and sector bits of a request address are carried by the sector mask, and no register has a writable bit in 5 to 7 or above bit 13"
