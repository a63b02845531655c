// Scan lane: decodes one word for the A64 branch classes and adds its immediate
// to the word address. Only bits 25:0 of the target are added here, as a
// carry-select adder. The upper 20 bits are the line's own bits moved by at most
// one, which the lane reports as a page increment or decrement, and the
// same-page test comes from the immediate's upper bits and the carry into bit 10,
// so no 36-bit compare is needed.
module btb_scanner_lane (
    input  wire [31:0] word,
    input  wire [25:0] word_address,
    output wire        branch,
    output wire [2:0]  branch_class,
    output wire [25:0] target,
    output wire        page_increment,
    output wire        page_decrement,
    output wire        same_page
);

    // class match
    wire is_conditional = (word & 32'hFF000010) == 32'h54000000;
    wire is_compare = (word & 32'h7E000000) == 32'h34000000;
    wire is_test = (word & 32'h7E000000) == 32'h36000000;
    wire is_branch = (word & 32'hFC000000) == 32'h14000000;
    wire is_link = (word & 32'hFC000000) == 32'h94000000;
    wire is_register = ((word & 32'hFFFFFC1F) == 32'hD61F0000)
                     | ((word & 32'hFFFFF81F) == 32'hD61F081F)
                     | ((word & 32'hFFFFF800) == 32'hD71F0800);
    wire is_link_register = ((word & 32'hFFFFFC1F) == 32'hD63F0000)
                          | ((word & 32'hFFFFF81F) == 32'hD63F081F)
                          | ((word & 32'hFFFFF800) == 32'hD73F0800);
    wire is_return = ((word & 32'hFFFFFC1F) == 32'hD65F0000)
                   | ((word & 32'hFFFFFBFF) == 32'hD65F0BFF);

    assign branch = is_conditional | is_compare | is_test | is_branch | is_link | is_register | is_link_register | is_return;
    assign branch_class[0] = is_compare | is_branch | is_register | is_return;
    assign branch_class[1] = is_test | is_branch | is_link_register | is_return;
    assign branch_class[2] = is_link | is_register | is_link_register | is_return;

    // immediate forms
    // The form is told from opcode bits 30, 29 and 25 alone, which is enough among
    // the direct branches. Any other word gives a target that is never used.
    wire long_immediate = ~word[30] & ~word[29];
    wire test_immediate = word[29] & word[25];

    // target bits 13:0
    // Both forms of the low immediate are added at once and the form picks the
    // result afterwards, so the form select is not in front of the carry chain.
    wire [13:0] long_low;
    wire [13:0] short_low;
    wire long_carry_into_page;
    wire short_carry_into_page;
    wire long_low_carry;
    wire short_low_carry;

    btb_scanner_adder #(
        .WIDTH(14),
        .SPLIT(10)
    ) long_adder (
        .a(word_address[13:0]),
        .b(word[13:0]),
        .sum(long_low),
        .carry_split(long_carry_into_page),
        .carry_out(long_low_carry)
    );

    btb_scanner_adder #(
        .WIDTH(14),
        .SPLIT(10)
    ) short_adder (
        .a(word_address[13:0]),
        .b(word[18:5]),
        .sum(short_low),
        .carry_split(short_carry_into_page),
        .carry_out(short_low_carry)
    );

    wire low_carry = long_immediate ? long_low_carry : short_low_carry;
    wire carry_into_page = long_immediate ? long_carry_into_page : short_carry_into_page;
    assign target[13:0] = long_immediate ? long_low : short_low;

    // target bits 25:14, for either carry from the low bits
    wire [11:0] short_upper = test_immediate ? {12{word[18]}} : {{7{word[23]}}, word[23:19]};
    wire [11:0] upper_immediate = long_immediate ? word[25:14] : short_upper;
    wire [11:0] upper_sum;
    wire [11:0] upper_sum_plus;
    wire upper_carry;
    wire upper_carry_plus;

    btb_scanner_compound_adder #(
        .WIDTH(12)
    ) upper_adder (
        .a(word_address[25:14]),
        .b(upper_immediate),
        .sum(upper_sum),
        .sum_plus(upper_sum_plus),
        .carry_out(upper_carry),
        .carry_out_plus(upper_carry_plus)
    );

    assign target[25:14] = low_carry ? upper_sum_plus : upper_sum;
    wire carry_out = low_carry ? upper_carry_plus : upper_carry;

    // target bits 45:26
    // They are the line's bits 41:22 plus the sign extension and the carry out of
    // bit 25, so they move by -1, 0 or +1.
    wire negative = upper_immediate[11];
    assign page_increment = carry_out & ~negative;
    assign page_decrement = ~carry_out & negative;

    // same page
    // The page moves by the immediate's bits 45:10 plus the carry into bit 10.
    // It stays put only for 0 without a carry or -1 with one.
    wire [15:0] immediate_page = {upper_immediate, long_immediate ? word[13:10] : word[18:15]};
    wire page_zero = ~|immediate_page;
    wire page_ones = &immediate_page;
    assign same_page = carry_into_page ? page_ones : page_zero;

endmodule
