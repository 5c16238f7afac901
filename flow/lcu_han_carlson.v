(* techmap_celltype = "$lcu" *)
module _80_lcu_han_carlson (P, G, CI, CO);
	parameter WIDTH = 2;

	(* force_downto *)
	input [WIDTH-1:0] P, G;
	input CI;

	(* force_downto *)
	output [WIDTH-1:0] CO;

	integer i, j;
	(* force_downto *)
	reg [WIDTH-1:0] p, g;

	wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

	always @* begin
		p = P;
		g = G;
		g[0] = g[0] | (p[0] & CI);

		// odd bits take in their even neighbour
		for (j = WIDTH - 1; j >= 1; j = j - 1) begin
			if (j % 2 == 1) begin
				g[j] = g[j] | p[j] & g[j - 1];
				p[j] = p[j] & p[j - 1];
			end
		end

		// kogge-stone over the odd bits
		for (i = 1; 2**i < WIDTH; i = i + 1) begin
			for (j = WIDTH - 1; j >= 2**i; j = j - 1) begin
				if (j % 2 == 1) begin
					g[j] = g[j] | p[j] & g[j - 2**i];
					p[j] = p[j] & p[j - 2**i];
				end
			end
		end

		// even bits from the odd bit below
		for (j = 2; j < WIDTH; j = j + 2)
			g[j] = g[j] | p[j] & g[j - 1];
	end

	assign CO = g;
endmodule
