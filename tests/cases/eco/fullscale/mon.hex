0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0800000000000000
0000000000000000
0000000000000000
0000000000000000
0800000000000000
0800000000000000
0800000000000000
0800000000000000
1000000000000000
0800000000000000
0000000000000000
0000000000000000
1000000000000000
1000000000000000
1000000000000000
1000000000000000
1800000000000000
1000000000000000
0800000000000000
0000000000000000
1800000000000000
1800000000000000
1800000000000000
1800000000000000
2000000000000000
1800000000000000
1000000000000000
0800000000000000
2000000000000000
2000000000000000
2000000000000000
2000000000000000
2800000000000000
2000000000000000
1800000000000000
1000000000000000
2800000000000000
2800000000000000
2800000000000000
2800000000000000
3000000000000000
2800000000000000
2000000000000000
1800000000000000
3000000000000000
3000000000000000
3000000000000000
3000000000000000
3800000000000000
3000000000000000
2800000000000000
2000000000000000
3800000000000000
3800000000000000
3800000000000000
3800000000000000
4000000000000000
3800000000000000
3000000000000000
2800000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
3800000000000000
3000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
3800000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
4000000000000000
